// ============================================================================
// tb_scenario.cpp
// Stimulus generator of the top-level cases
// ============================================================================
#include "tb_scenario.hpp"

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdlib>
#include <functional>

namespace tb {

namespace {

constexpr int kTagOffset = 0x5a;       // sender crossing number minus ours
constexpr int kFrontEndDelayBits = 8;  // hit ready after its trailing edge
constexpr int kMaxDriftFine = 960;     // 750 ns

int64_t sign_extend(uint64_t value, int bits) {
  uint64_t mask = uint64_t(1) << (bits - 1);
  value &= (uint64_t(1) << bits) - 1;
  return int64_t(value ^ mask) - int64_t(mask);
}

int64_t saturate(int64_t value, int bits) {
  int64_t high = (int64_t(1) << (bits - 1)) - 1;
  int64_t low = -(int64_t(1) << (bits - 1));
  return std::min(high, std::max(low, value));
}

int64_t asr(int64_t value, int shift) { return floor_div(value, int64_t(1) << shift); }

struct Tube {
  double y;
  int link;
  int tube;
  int t0;
};

struct Seed {
  int64_t b0[sf::kStations];
  int64_t m[sf::kStations];
  int64_t root[sf::kStations];
};

struct TrackShape {
  double b_shift = 0.0;      // u64, from the seed centre
  double m_shift = 0.0;      // S2.14 units
  double efficiency = 0.97;  // per layer
};

// ---------------------------------------------------------------------------
// Builder shared by every case
// ---------------------------------------------------------------------------
class Builder {
 public:
  Builder(const sf::Tables& tables, const CaseOptions& options, Stimulus* stimulus)
      : tables_(tables), options_(options), st_(*stimulus), rng_(stimulus->seed) {
    latency_ = st_.registers.latency;
    window_offset_ = st_.registers.window_offset;
    index_geometry();
  }

  std::mt19937_64& rng() { return rng_; }
  int latency() const { return latency_; }
  int window_offset() const { return window_offset_; }

  // sender crossing number minus ours, before set_end
  void set_tag_offset(int offset) { tag_offset_ = offset; }

  // schedule written over the control path before traffic
  void set_schedule(int latency, int window_offset) {
    latency_ = latency;
    window_offset_ = window_offset;
  }

  // ---- timeline ----
  void set_end(int64_t end) {
    st_.end_crossing = end;
    st_.sector_words.assign(end, 0);
    st_.sector_word_sent.assign(end, true);
    kinds_.assign(end, Kind::kIdle);
    for (int64_t x = 0; x < end; x++) st_.sector_words[x] = word(0, x, 0, 0);
    st_.hits.assign(sf::kLinks, {});
  }

  // idle words carry region ~tag and curvature -22 (interface 3.1)
  uint32_t word(int type, int64_t x, int region, int curv) const {
    int tag = int((x + tag_offset_) & 0xff);
    if (type == 0) return sf::idle_word(tag);
    return sf::sector_word(type, tag, region, curv);
  }

  void resync(int64_t x) {
    st_.sector_words[x] = word(2, x, 0, 0);
    kinds_[x] = Kind::kResync;
    resyncs_.push_back(x);
  }

  void corrupt_word(int64_t x, int bit) {
    st_.sector_words[x] ^= uint32_t(1) << bit;
    kinds_[x] = Kind::kCrcError;
  }

  void reserved_word(int64_t x) {
    st_.sector_words[x] = word(3, x, 17, 3);
    kinds_[x] = Kind::kReserved;
  }

  // sector_clk held low from the start of crossing first to that of end.
  // The receiver writes a word 13 to 16 bit times after its first bit, so
  // the words whose write would fall after the stop never arrive. The link
  // then aligns again on idle words, at a crossing placed from the pins.
  void sector_stop(int64_t first, int64_t end, int64_t align_limit) {
    st_.sector_stops.push_back({first, end});
    st_.align_limit = std::max(st_.align_limit, align_limit);
    int64_t stop_ps = first * kCrossingPs;
    for (int64_t x = first - 4; x < end; x++) {
      int64_t first_bit = x * kCrossingPs + st_.sector.phase_ps;
      if (first_bit + 13 * kSectorBitPs >= stop_ps) {
        st_.sector_word_sent[x] = false;
      } else if (first_bit + 16 * kSectorBitPs + st_.sector.clock_offset_ps >= stop_ps) {
        st_.blocked = "the write of the sector word of crossing " + std::to_string(x) +
                      " may fall on either side of the clock stop";
      }
    }
    for (int64_t x = end; x < end + align_limit && x < st_.end_crossing; x++) kinds_[x] = Kind::kAligning;
  }

  // From power-up the link aligns on idle words within limit crossings of
  // the core release, at a crossing placed from the pins. The words before
  // traffic must be idle.
  void power_up_alignment(int64_t limit, int64_t traffic) {
    st_.power_up_align_limit = limit;
    st_.power_up_traffic = traffic;
    for (int64_t x = 0; x < traffic && x < st_.end_crossing; x++) kinds_[x] = Kind::kAligning;
  }

  // sector_clk held low for a few bits of the word of crossing x. The word
  // cut slips, so the words from about x on fail their CRC until the link
  // is dropped and aligns again.
  void sector_glitch(int64_t x, int first_bit, int bits, int64_t align_limit) {
    st_.sector_glitches.push_back({x, first_bit, bits});
    st_.align_limit = std::max(st_.align_limit, align_limit);
    for (int64_t c = x - 2; c < x + align_limit && c < st_.end_crossing; c++) kinds_[c] = Kind::kAligning;
  }

  // ---- candidates and tracks ----
  // A word's capture crossing is its pin crossing, A = X, its window starts
  // at N = A - K and its thread at S = A + L - 35 (specification 4).
  int pick_region() {
    std::uniform_int_distribution<int> pick(0, int(good_regions_.size()) - 1);
    return good_regions_[pick(rng_)];
  }

  int pick_region_in_chamber(int link) {
    std::vector<int> regions;
    int station = link / 4;
    for (int region : good_regions_) {
      Seed seed = compute_seed(region, 0);
      double y = double(seed.b0[station]);
      if (y > chamber_low_[link] + 2000 && y < chamber_high_[link] - 2000)
        regions.push_back(region);
    }
    if (regions.empty()) return pick_region();
    std::uniform_int_distribution<int> pick(0, int(regions.size()) - 1);
    return regions[pick(rng_)];
  }

  void candidate(int64_t x, int region, int curv, const TrackShape& shape,
                 bool with_track = true) {
    st_.sector_words[x] = word(1, x, region, curv);
    kinds_[x] = Kind::kCandidate;
    st_.candidates++;
    if (!with_track) return;
    int64_t window = x - window_offset_;
    Seed seed = compute_seed(region, curv);
    for (int station = 0; station < sf::kStations; station++)
      track(station, window, seed, shape);
  }

  // the r-t entry of a station that most track hits of the candidates of
  // crossings first to end - 1 used
  int busiest_rt_entry(int station, int64_t first, int64_t end) const {
    std::map<int, int> uses;
    for (const RtUse& use : rt_uses_)
      if (use.station == station && use.window >= first - window_offset_ && use.window < end - window_offset_)
        uses[use.entry]++;
    int best = 0, most = 0;
    for (auto& entry : uses)
      if (entry.second > most) {
        best = entry.first;
        most = entry.second;
      }
    return best;
  }

  // Spreads the roads over the chambers: of a few draws the one whose links
  // carry the fewest track hits so far, so that no link runs above its rate.
  void random_candidate(int64_t x, bool with_track = true) {
    std::uniform_int_distribution<int> curv_draw(-32, 31);
    std::normal_distribution<double> b_shift(0.0, 160.0);
    std::normal_distribution<double> m_shift(0.0, 40.0);
    int best_region = -1, best_curv = 0;
    int64_t best_load = INT64_MAX;
    for (int draw = 0; draw < 8; draw++) {
      int region = pick_region();
      int curv = curv_draw(rng_);
      Seed seed = compute_seed(region, curv);
      int64_t load = 0;
      bool inside = true;
      for (int s = 0; s < sf::kStations; s++) {
        int link = link_at(s, double(seed.b0[s]));
        if (link >= 0) load = std::max(load, track_load_[link]);
        else if (s == 0) inside = false;
      }
      if (inside && load < best_load) {
        best_load = load;
        best_region = region;
        best_curv = curv;
      }
    }
    if (best_region < 0) {
      best_region = pick_region();
      best_curv = 0;
    }
    TrackShape shape;
    shape.b_shift = std::max(-900.0, std::min(900.0, b_shift(rng_)));
    shape.m_shift = std::max(-200.0, std::min(200.0, m_shift(rng_)));
    candidate(x, best_region, best_curv, shape, with_track);
  }

  int link_at(int station, double y) const {
    for (int chamber = 0; chamber < 4; chamber++) {
      int link = station * 4 + chamber;
      if (y >= chamber_low_[link] + 1000 && y <= chamber_high_[link] - 1000) return link;
    }
    return -1;
  }

  // ---- hits ----
  // le in local fine time; the front end stamps its own count
  void hit(int link, int tube, int64_t le_fine, int width) {
    int64_t crossing = floor_div(le_fine, 32);
    if (front_end_window(crossing)) return;
    int64_t offset;
    if (!fe_offset(crossing, &offset)) return;
    uint32_t le_bx = uint32_t((crossing - offset) & 0xfff);
    uint32_t word = (uint32_t(tube) << 23) | (le_bx << 11) |
                    (uint32_t(le_fine & 31) << 6) | uint32_t(width & 63);
    int64_t ready = floor_div(le_fine + 4 * width, 4) + kFrontEndDelayBits;
    st_.hits[link].emplace_back(word, ready);
    st_.hits_generated++;
  }

  void noise(int link, int64_t first_crossing, int64_t end_crossing, int64_t count) {
    std::uniform_int_distribution<int64_t> time(first_crossing * 32, end_crossing * 32 - 1);
    std::uniform_int_distribution<int> pick(0, int(present_[link].size()) - 1);
    std::uniform_int_distribution<int> width(2, 12);
    for (int64_t i = 0; i < count; i++)
      hit(link, present_[link][pick(rng_)], time(rng_), width(rng_));
  }

  // Fills every link up to the rate, counting the hits already placed
  void fill_to_rate(double per_crossing, int64_t first_crossing, int64_t end_crossing,
                    const std::vector<int>& links) {
    for (int link : links) {
      int64_t have = 0;
      for (auto& entry : st_.hits[link]) {
        int64_t bit = entry.second;
        if (bit >= first_crossing * 8 && bit < end_crossing * 8) have++;
      }
      int64_t want = int64_t(std::llround(per_crossing * double(end_crossing - first_crossing)));
      if (want > have) noise(link, first_crossing, end_crossing, want - have);
    }
  }

  // Hits ready one frame apart on every link, so that each link sends hit
  // frames back to back and no hit waits for another
  void back_to_back(int64_t first_crossing, int64_t end_crossing) {
    for (int link = 0; link < sf::kLinks; link++) {
      const std::vector<int>& tubes = early_[link].empty() ? present_[link] : early_[link];
      std::uniform_int_distribution<int> pick(0, int(tubes.size()) - 1);
      for (int64_t le = first_crossing * 32 + 4 * link; le < end_crossing * 32; le += 4 * kHitFrameBits)
        hit(link, tubes[size_t(pick(rng_))], le, 2);
    }
  }

  // Hit of one layer whose intercept lies at d (u64 from the road centre),
  // on a tube of small t0 of the given link, or of any link when -1
  bool intercept_hit(int station, int link, int layer, const Seed& seed, int64_t window,
                     int64_t d, int64_t* other_side = nullptr, int t0_limit = 512) {
    int64_t mz = asr(seed.m[station] * int64_t(tables_.zq[station][layer]), 10);
    int64_t root = seed.root[station];
    const auto& rt = tables_.rt[station];
    const Tube* best = nullptr;
    int best_index = -1, best_sign = 1;
    for (const Tube& tube : layers_[station][layer]) {
      if (link >= 0 && tube.link != link) continue;
      if (tube.t0 >= t0_limit || (best && tube.t0 >= best->t0)) continue;
      int64_t base = int64_t(tube.y) - mz - seed.b0[station];
      int sign = d - base >= 0 ? 1 : -1;
      int64_t rs_needed = (d - base) * sign;
      int chamber = tube.link % 4;
      for (int i = 0; 2 * i <= kMaxDriftFine; i++) {
        int64_t rs = asr(int64_t(rt[chamber * 512 + i]) * root, 13);
        if (std::llabs(rs - rs_needed) <= 2) {
          best = &tube;
          best_index = i;
          best_sign = sign;
          break;
        }
      }
    }
    if (!best) return false;
    if (other_side) {
      int chamber = best->link % 4;
      int64_t rs = asr(int64_t(rt[chamber * 512 + best_index]) * root, 13);
      *other_side = int64_t(best->y) - mz - seed.b0[station] - best_sign * rs;
    }
    hit(best->link, best->tube, window * 32 + 2 * best_index + best->t0, 2);
    return true;
  }

  // One station of a worst-case window: a segment at the centre of bin 16
  // with outlier layers, road hits beyond the road cap and as many entries
  // as the four links can deliver in time (about 40)
  void worst_window(int station, int64_t capture, int region, int curv, int outliers,
                    int per_link) {
    int64_t window = capture - window_offset_;
    Seed seed = compute_seed(region, curv);
    std::uniform_int_distribution<int64_t> jitter(-4, 4);
    const int64_t outlier_values[3] = {110, -105, 98};
    std::array<size_t, sf::kLinks> before{};
    for (int link = 0; link < sf::kLinks; link++) before[link] = st_.hits[link].size();
    for (int layer = 0; layer < sf::kLayers; layer++) {
      int64_t residual = layer < outliers ? outlier_values[layer] : jitter(rng_);
      intercept_hit(station, -1, (layer + 3) % sf::kLayers, seed, window, 64 + residual);
    }

    // Each link sends one frame every 4.25 crossings and a hit is late 15
    // crossings after it could first be sent, so a link delivers about 11
    // hits of one window when their slots follow that grid. Road links get
    // road hits away from the peak in the grid places the segment left
    // free, the others prompt hits outside the road.
    std::vector<int> road_links;
    for (int link = station * 4; link < station * 4 + 4; link++) {
      bool near = st_.hits[link].size() > before[link];
      for (int layer = 0; layer < sf::kLayers && !near; layer++) {
        int64_t mz = asr(seed.m[station] * int64_t(tables_.zq[station][layer]), 10);
        for (const Tube& tube : layers_[station][layer])
          if (tube.link == link && std::fabs(tube.y - double(mz + seed.b0[station])) < 2600) near = true;
      }
      if (near) road_links.push_back(link);
    }
    for (int chamber = 0; chamber < 4; chamber++) {
      int link = station * 4 + chamber;
      std::vector<int64_t> grid;
      // sent at N + 1 + 4.25 k, each no later than 15 crossings after its slot
      const int64_t places[11] = {0, 4, 8, 12, 17, 21, 25, 29, 26, 28, 30};
      for (int k = 0; k < per_link && k < 11; k++) grid.push_back(places[k]);
      for (size_t i = before[link]; i < st_.hits[link].size(); i++) {
        int64_t slot = floor_div(st_.hits[link][i].second * 4 - 8 * 4, 32) - window;
        size_t nearest = 0;
        for (size_t g = 1; g < grid.size(); g++)
          if (std::llabs(grid[g] - slot) < std::llabs(grid[nearest] - slot)) nearest = g;
        if (!grid.empty()) grid.erase(grid.begin() + nearest);
      }
      bool road_link = std::find(road_links.begin(), road_links.end(), link) != road_links.end();
      for (int64_t slot : grid) {
        if (road_link) {
          for (int64_t shift : {0, 1, -1, 2, 3})
            if (slot + shift >= 0 && slot + shift < 32 && road_hit(station, link, window, slot + shift, seed)) break;
        }
        else prompt_hit(station, link, window, slot, seed);
      }
    }
  }

  // a road hit of one link in one slot with both sides away from the peak
  bool road_hit(int station, int link, int64_t window, int64_t slot, const Seed& seed) {
    const auto& rt = tables_.rt[station];
    int chamber = link % 4;
    std::uniform_int_distribution<int> start(0, 1000);
    int offset = start(rng_);
    for (int layer = 0; layer < sf::kLayers; layer++) {
      int64_t mz = asr(seed.m[station] * int64_t(tables_.zq[station][layer]), 10);
      const auto& tubes = layers_[station][(layer + offset) % sf::kLayers];
      for (size_t n = 0; n < tubes.size(); n++) {
        const Tube& tube = tubes[(n + offset) % tubes.size()];
        if (tube.link != link || tube.t0 >= 128) continue;
        int64_t base = int64_t(tube.y) - mz - seed.b0[station];
        for (int64_t td = slot * 32 + 2; td < slot * 32 + 30 && td <= kMaxDriftFine; td += 2) {
          int64_t rs = asr(int64_t(rt[chamber * 512 + td / 2]) * seed.root[station], 13);
          for (int sign : {1, -1}) {
            int64_t d = base + sign * rs, other = base - sign * rs;
            if (d < -2000 || d > 2000 || (d > -400 && d < 500)) continue;
            if (other > -300 && other < 430) continue;
            hit(tube.link, tube.tube, window * 32 + td + tube.t0, 2);
            return true;
          }
        }
      }
    }
    return false;
  }

  // a hit outside the road of one link in one slot, from a tube of t0 < 16
  void prompt_hit(int station, int link, int64_t window, int64_t slot, const Seed& seed) {
    std::vector<int> prompt;
    for (int tube : early_[link]) {
      double y = double((tables_.tubemap[link][tube] >> 9) & 0x7ffff);
      if ((tables_.tubemap[link][tube] & 0x1ff) < 16 && std::fabs(y - double(seed.b0[station])) > 6000)
        prompt.push_back(tube);
    }
    if (prompt.empty()) return;
    std::uniform_int_distribution<int> pick(0, int(prompt.size()) - 1);
    int tube = prompt[pick(rng_)];
    int t0 = int(tables_.tubemap[link][tube] & 0x1ff);
    hit(link, tube, window * 32 + slot * 32 + 4 + t0, 2);
  }

  // a region whose inner road lies within 20 mm of a chamber edge
  int region_on_chamber_edge() {
    std::vector<int> regions;
    for (int region : good_regions_) {
      Seed seed = compute_seed(region, 0);
      double y = double(seed.b0[0]);
      for (int link = 0; link < 3; link++)
        if (std::fabs(y - (chamber_high_[link] + chamber_low_[link + 1]) / 2.0) < 1280)
          regions.push_back(region);
    }
    if (regions.empty()) return pick_region();
    std::uniform_int_distribution<int> pick(0, int(regions.size()) - 1);
    return regions[pick(rng_)];
  }

  // ---- front-end training windows ----
  void training_windows(int64_t first, int64_t period, int64_t length, int64_t end) {
    for (int64_t start = first; start + length <= end; start += period)
      st_.windows.push_back({start, start + length});
  }

  bool front_end_window(int64_t crossing) const {
    for (const Window& window : st_.windows)
      if (crossing >= window.first_crossing && crossing < window.end_crossing) return true;
    return false;
  }

  // ---- expectations ----
  // Every frame in the compared ranges from the specification's receiver
  // rules, thread schedule and resynchronization flag.
  void expectations(int64_t epoch_start, int64_t first_word, int64_t last_word) {
    int64_t busy_until[sf::kThreads];
    for (int64_t& b : busy_until) b = INT64_MIN;
    int64_t t_len = sf::kThreadT;
    for (int64_t x = epoch_start; x <= last_word && x < st_.end_crossing; x++) {
      if (kinds_[x] == Kind::kAligning) continue;
      int64_t start = x + latency_ - 35;
      int64_t window = x - window_offset_;
      int tag = int((x + tag_offset_) & 0xff);
      Expectation e{x + latency_, false, false, tag, ""};

      // a crossing without a word is answered as a CRC error with the
      // expected tag, which the unbroken tag sequence makes the sender's
      if (!st_.sector_word_sent[x]) {
        e.valid = true;
        e.why = "no sector word received";
        if (x >= first_word) st_.expect.push_back(e);
        continue;
      }

      switch (kinds_[x]) {
        case Kind::kIdle:
        case Kind::kAligning:
          e.why = "idle word";
          break;
        case Kind::kResync:
          e.why = "resynchronization word";
          break;
        case Kind::kCrcError:
          e.valid = true;
          e.why = "sector CRC error";
          break;
        case Kind::kReserved:
          e.valid = true;
          e.why = "reserved type";
          break;
        case Kind::kCandidate: {
          // an offset load takes effect at the end of crossing A + 4 of
          // its word (specification 8.3)
          e.valid = true;
          bool loaded = false, spans = false;
          for (int64_t load : resyncs_) {
            int64_t change = load + sf::kCaptureC;
            if (load < epoch_start || change > start) continue;
            loaded = true;
            if (change >= window) spans = true;
          }
          if (!loaded) {
            e.why = "candidate, no resynchronization since reset";
          } else if (spans) {
            e.why = "candidate, offset changed inside its window";
          } else {
            int thread = -1;
            for (int t = 0; t < sf::kThreads; t++)
              if (busy_until[t] <= start) { thread = t; break; }
            if (thread < 0) {
              e.why = "candidate, every thread busy";
            } else {
              busy_until[thread] = start + t_len;
              e.processed = true;
              e.why = "candidate, thread " + std::to_string(thread);
            }
          }
          break;
        }
      }
      if (x >= first_word) st_.expect.push_back(e);
    }
  }

 private:
  enum class Kind { kIdle, kCandidate, kResync, kCrcError, kReserved, kAligning };

  void index_geometry() {
    present_.assign(sf::kLinks, {});
    early_.assign(sf::kLinks, {});
    chamber_low_.assign(sf::kLinks, 1e12);
    chamber_high_.assign(sf::kLinks, -1e12);
    for (int link = 0; link < sf::kLinks; link++) {
      int station = link / 4;
      for (int tube = 0; tube < 512; tube++) {
        uint32_t entry = tables_.tubemap[link][tube];
        if (!(entry >> 31)) continue;
        int layer = (entry >> 28) & 7;
        double y = double((entry >> 9) & 0x7ffff);
        int t0 = int(entry & 0x1ff);
        layers_[station][layer].push_back({y, link, tube, t0});
        present_[link].push_back(tube);
        if (t0 < 64) early_[link].push_back(tube);
        chamber_low_[link] = std::min(chamber_low_[link], y);
        chamber_high_[link] = std::max(chamber_high_[link], y);
      }
    }
    for (auto& station : layers_)
      for (auto& layer : station)
        std::sort(layer.begin(), layer.end(),
                  [](const Tube& a, const Tube& b) { return a.y < b.y; });

    // regions whose inner road lies on tubes; the outer roads of steep
    // regions leave their stations, which then see no track
    for (int region = 0; region < 256; region++) {
      Seed seed = compute_seed(region, 0);
      double low = layers_[0][0].empty() ? 0 : layers_[0][0].front().y;
      double high = layers_[0][0].empty() ? 0 : layers_[0][0].back().y;
      if (double(seed.b0[0]) >= low + 3000 && double(seed.b0[0]) <= high - 3000)
        good_regions_.push_back(region);
    }
    if (good_regions_.empty())
      for (int region = 0; region < 256; region++) good_regions_.push_back(region);
  }

  Seed compute_seed(int region, int curv) const {
    Seed seed;
    for (int s = 0; s < sf::kStations; s++) {
      uint64_t entry = tables_.road[s][region];
      int64_t pos0 = sign_extend(entry >> 40, 20);
      int64_t dpos = sign_extend(entry >> 28, 12);
      int64_t slope0 = sign_extend(entry >> 12, 16);
      int64_t dslope = sign_extend(entry, 12);
      seed.b0[s] = saturate(pos0 + dpos * curv, 20);
      seed.m[s] = saturate(slope0 + asr(dslope * curv, 4), 16);
      seed.root[s] = tables_.root[(uint64_t(seed.m[s]) >> 6) & 0x3ff];
    }
    return seed;
  }

  int tube_near(int link, double y, int t0_limit = 512) const {
    int best = -1;
    double distance = 1e18;
    for (int tube : present_[link]) {
      if (int(tables_.tubemap[link][tube] & 0x1ff) >= t0_limit) continue;
      double ty = double((tables_.tubemap[link][tube] >> 9) & 0x7ffff);
      if (std::fabs(ty - y) < distance) { distance = std::fabs(ty - y); best = tube; }
    }
    return best;
  }

  // hits of one track in one station
  void track(int station, int64_t window, const Seed& seed, const TrackShape& shape) {
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    std::uniform_int_distribution<int> width(2, 12);
    double b = double(seed.b0[station]) + shape.b_shift;
    double m = double(seed.m[station]) + shape.m_shift;
    double slope = m / 16384.0;
    double root = std::sqrt(1.0 + slope * slope);
    for (int layer = 0; layer < sf::kLayers; layer++) {
      if (unit(rng_) > shape.efficiency) continue;
      double z_mm = double(tables_.zq[station][layer]) / 4.0;
      double y = b + slope * z_mm * 64.0;
      const auto& tubes = layers_[station][layer];
      if (tubes.empty()) continue;
      auto it = std::lower_bound(tubes.begin(), tubes.end(), y,
                                 [](const Tube& t, double v) { return t.y < v; });
      const Tube* near = nullptr;
      if (it != tubes.end()) near = &*it;
      if (it != tubes.begin() && (!near || std::fabs(std::prev(it)->y - y) < std::fabs(near->y - y)))
        near = &*std::prev(it);
      double distance = std::fabs(y - near->y) / root;
      int64_t radius = int64_t(std::llround(distance / 2.0));  // u32
      int chamber = near->link % 4;
      const auto& rt = tables_.rt[station];
      int index = -1;
      for (int i = 0; i < 512; i++)
        if (int64_t(rt[chamber * 512 + i]) >= radius) { index = i; break; }
      if (index < 0) continue;
      int64_t drift = 2 * index;
      if (drift > kMaxDriftFine) continue;
      hit(near->link, near->tube, window * 32 + drift + near->t0, width(rng_));
      track_load_[near->link]++;
      rt_uses_.push_back({window, station, chamber * 512 + index});
    }
  }

  bool fe_offset(int64_t crossing, int64_t* offset) const {
    bool found = false;
    for (int64_t load : resyncs_)
      if (load <= crossing) {
        *offset = load + st_.registers.rs_delay;
        found = true;
      }
    return found;
  }

  const sf::Tables& tables_;
  const CaseOptions& options_;
  Stimulus& st_;
  std::mt19937_64 rng_;
  int latency_ = 60;
  int window_offset_ = 40;
  int tag_offset_ = kTagOffset;
  std::vector<Kind> kinds_;
  std::vector<int64_t> resyncs_;  // capture crossings A = X of resynchronization words
  std::vector<Tube> layers_[sf::kStations][sf::kLayers];
  std::vector<std::vector<int>> present_;
  std::vector<std::vector<int>> early_;  // tubes with t0 under 2 crossings
  std::vector<double> chamber_low_, chamber_high_;
  std::vector<int> good_regions_;
  std::array<int64_t, sf::kLinks> track_load_{};
  struct RtUse {
    int64_t window;
    int station;
    int entry;
  };
  std::vector<RtUse> rt_uses_;
};

// ---------------------------------------------------------------------------
// Shared parts of a case
// ---------------------------------------------------------------------------
std::vector<int> all_links() {
  std::vector<int> links;
  for (int link = 0; link < sf::kLinks; link++) links.push_back(link);
  return links;
}

void default_channels(Stimulus* st, std::mt19937_64& rng) {
  std::uniform_int_distribution<int> cable(0, 32);
  std::uniform_real_distribution<double> phase(0.2 * kHitBitPs, 0.8 * kHitBitPs);
  st->channels.assign(sf::kLinks, {});
  for (auto& channel : st->channels) {
    channel.cable_bits = cable(rng);
    channel.phase_ps = phase(rng);
  }
  st->channels[0].cable_bits = 0;
  st->channels[sf::kLinks - 1].cable_bits = 32;
}

void random_candidates(Builder& b, int64_t first, int64_t end, double probability,
                       bool with_track = true) {
  std::bernoulli_distribution draw(probability);
  for (int64_t x = first; x < end; x++)
    if (draw(b.rng())) b.random_candidate(x, with_track);
}

void finish(Builder& b, Stimulus* st, int64_t compare_first_word, int64_t last_word) {
  for (auto& link : st->hits)
    std::stable_sort(link.begin(), link.end(),
                     [](const auto& a, const auto& c) { return a.second < c.second; });
  b.expectations(st->board_starts.back(), compare_first_word, last_word);
  st->compare.push_back({int(st->board_starts.size()) - 1,
                         compare_first_word + b.latency(), last_word + b.latency()});
}

// ---- control host ----
HostStep read_step(int64_t crossing, uint32_t address, const std::string& label,
                   std::vector<int> accept = {kOk}) {
  return host_step(crossing, kOpRead, address, {}, accept, label);
}

HostStep write_step(int64_t crossing, uint32_t address, uint32_t value, const std::string& label,
                    std::vector<int> accept = {kOk}) {
  return host_step(crossing, kOpWrite, address, {value}, accept, label);
}

HostStep counter_step(int64_t crossing, uint32_t address, const std::string& counter,
                      const std::string& label) {
  HostStep step = read_step(crossing, address, label);
  step.model_counter = counter;
  return step;
}

// A request the board may refuse, then REFUSED, which must equal the
// refusals among the host's replies since the last counter clear
void refused_step(Stimulus* st, HostStep step) {
  std::string label = step.label;
  st->host.push_back(step);
  HostStep count = read_step(step.crossing, kRegRefused, "read REFUSED after " + label);
  count.model_counter = "refused";
  st->host.push_back(count);
}

// RUN = 0 with its drain, the writes, then RUN = 1 (specification 8.2)
void configure(Stimulus* st, int64_t crossing,
               const std::vector<std::pair<uint32_t, uint32_t>>& writes) {
  HostStep stop = host_step(crossing, kOpRunState, kRegRun, {0}, {kOk}, "run state 0, drain");
  stop.model = HostStep::kRunStop;
  st->host.push_back(stop);
  for (auto& write : writes) {
    char label[64];
    std::snprintf(label, sizeof label, "configure write %06x = %x", write.first, write.second);
    HostStep step = write_step(crossing, write.first, write.second, label);
    step.model = HostStep::kConfigureWrite;
    st->host.push_back(step);
  }
  HostStep start = host_step(crossing, kOpRunState, kRegRun, {1}, {kOk}, "run state 1");
  start.model = HostStep::kRunStart;
  st->host.push_back(start);
}

// ---- snapshot ----
// CAPTURE_BASE, CAPTURE_CROSSINGS and SNAPSHOT_CTRL = 1, the last labelled
// "<label> start"
void capture_steps(Stimulus* st, int64_t crossing, uint32_t base, int crossings, const std::string& label) {
  st->host.push_back(write_step(crossing, kRegCaptureBase, base, label + " base"));
  st->host.push_back(write_step(crossing, kRegCaptureCrossings, uint32_t(crossings), label + " crossings"));
  st->host.push_back(write_step(crossing, kRegSnapshotCtrl, 1, label + " start"));
}

void replay_steps(Stimulus* st, int64_t crossing, uint32_t base, const std::string& label) {
  st->host.push_back(write_step(crossing, kRegCaptureBase, base, label + " base"));
  st->host.push_back(write_step(crossing, kRegSnapshotCtrl, 3, label));
}

HostStep status_step(int64_t crossing, uint32_t mask, uint32_t value, const std::string& label) {
  HostStep step = read_step(crossing, kRegSnapshotStatus, label);
  step.mask = mask;
  step.value = value;
  return step;
}

// COMPARED as the model's replays up to the named one, MISMATCHES zero
void compare_reads(Stimulus* st, int64_t crossing, const std::string& replay) {
  HostStep compared = read_step(crossing, kRegCompared, "read COMPARED after the " + replay);
  compared.model_counter = "compared through " + replay;
  st->host.push_back(compared);
  HostStep mismatches = read_step(crossing, kRegMismatches, "read MISMATCHES after the " + replay);
  mismatches.expect = {0};
  st->host.push_back(mismatches);
}

Capture capture_of(const std::string& label, Capture::End end, const std::string& end_label, uint32_t base,
                   int crossings, int status) {
  Capture capture;
  capture.start_label = label + " start";
  capture.end = end;
  capture.end_label = end_label;
  capture.base = base;
  capture.crossings = crossings;
  capture.status = status;
  return capture;
}

// Every counter, then the layer height and chi-square tables in the
// configure state, read once traffic has ended. The counters are cleared
// before traffic, and each is compared with the model's count from then on,
// or with zero where the case gives it nothing to count. Each table word is
// compared with the loaded tables.
constexpr int64_t kReadEverythingCrossings = 5000;

void read_everything(Stimulus* st, const sf::Tables& tables, int64_t clear, int64_t read) {
  st->host.push_back(write_step(clear, 0x000005, 1, "COUNTER_CLEAR"));
  st->counters_cleared = clear;

  const std::vector<std::pair<uint32_t, std::string>> link_counters = {
      {0x000100, "lock_losses"}, {0x000110, "header_errors"}, {0x000120, "crc_errors"},
      {0x000130, "value 0"},     {0x000140, "absent_tubes"},  {0x000150, "value 0"},
      {0x000160, "value 0"}};
  for (auto& base : link_counters) {
    HostStep step = host_step(read, kOpBlockRead, base.first, {}, {kOk}, "");
    step.request.length = sf::kLinks;
    for (int l = 0; l < sf::kLinks; l++)
      step.model_counters.push_back(base.second == "value 0" || base.second == "-"
                                        ? base.second
                                        : base.second + "_link" + std::to_string(l));
    char label[64];
    std::snprintf(label, sizeof label, "read every link counter at %06x", base.first);
    step.label = label;
    st->host.push_back(step);
  }

  const std::vector<std::pair<uint32_t, std::string>> station_counters = {
      {0x000170, "late"}, {0x000174, "early"}, {0x000178, "slot_overflow"},
      {0x00017C, "window_overflow"}, {0x000180, "road_overflow"}};
  for (auto& base : station_counters) {
    HostStep step = host_step(read, kOpBlockRead, base.first, {}, {kOk}, "");
    step.request.length = sf::kStations;
    for (int s = 0; s < sf::kStations; s++)
      step.model_counters.push_back(base.second + "_station" + std::to_string(s));
    step.label = "read every " + base.second + " counter";
    st->host.push_back(step);
  }

  // 0x184 to 0x191, no capture or replay and no output reset; REFUSED
  // follows the host's own replies
  HostStep single = host_step(read, kOpBlockRead, kRegCandidates, {}, {kOk},
                              "read every single counter");
  single.model_counters = {"good_candidate_words", "unprocessed", "busy", "sector_crc",
                           "slips", "sector_reserved", "resyncs", "value 0", "value 0",
                           "latency_loss", "value 0", "value 0", "value 0", "refused"};
  single.request.length = uint16_t(single.model_counters.size());
  st->host.push_back(single);

  HostStep stop = host_step(read, kOpRunState, kRegRun, {0}, {kOk}, "run state 0, drain");
  stop.model = HostStep::kRunStop;
  st->host.push_back(stop);
  HostStep heights = host_step(read, kOpBlockRead, kTableLayerHeight, {}, {kOk},
                               "read every layer height");
  for (int s = 0; s < sf::kStations; s++)
    for (int l = 0; l < sf::kLayers; l++)
      heights.expect.push_back(int64_t(uint16_t(tables.zq[s][l]) & 0xfff));
  heights.request.length = uint16_t(heights.expect.size());
  st->host.push_back(heights);
  for (int s = 0; s < sf::kStations; s++) {
    HostStep cuts = host_step(read, kOpBlockRead, kTableChiSquare + 0x10 * uint32_t(s), {}, {kOk},
                              "read every chi-square cut of station " + std::to_string(s));
    for (int h = 0; h < 9; h++) cuts.expect.push_back(int64_t(tables.chi2[s][h] & 0xffffff));
    cuts.request.length = 9;
    st->host.push_back(cuts);
  }
}

}  // namespace

HostStep host_step(int64_t crossing, Opcode opcode, uint32_t address, std::vector<uint32_t> data,
                   std::vector<int> accept, const std::string& label) {
  HostStep step;
  step.crossing = crossing;
  step.request.opcode = uint8_t(opcode);
  step.request.address = address;
  step.request.length = uint16_t(opcode == kOpBlockWrite ? data.size() : 1);
  if (opcode == kOpWrite || opcode == kOpBlockWrite || opcode == kOpRunState) step.request.data = data;
  step.accept = accept;
  step.label = label;
  return step;
}

// ---------------------------------------------------------------------------
// Cases
// ---------------------------------------------------------------------------
std::vector<std::string> case_names() {
  return {"nominal",          "full_load",        "thread_saturation", "finder_worst_case",
          "resync_in_flight", "sector_crc_error", "training_drift",    "link_errors",
          "reset_mid_traffic", "clock_loss",      "configure_state",   "sector_phase_sweep",
          "latency_41",       "training_drift_slow", "counter_readback",  "sector_clock_stop",
          "snapshot_restart", "snapshot_seeds",   "snapshot_overflow",  "output_reset",
          "refused_count",    "alarm_clear",      "snapshot_reset",
          "training_drift_steps", "training_drift_late", "sector_jitter", "sector_jitter_edge"};
}

bool build_case(const std::string& name, const CaseOptions& options,
                const sf::Tables& tables, Stimulus* st) {
  std::map<std::string, uint64_t> seeds = {
      {"nominal", 101},          {"full_load", 102},        {"thread_saturation", 103},
      {"finder_worst_case", 104}, {"resync_in_flight", 105}, {"sector_crc_error", 106},
      {"training_drift", 107},   {"link_errors", 108},      {"reset_mid_traffic", 109},
      {"clock_loss", 110},       {"configure_state", 112},  {"sector_phase_sweep", 113},
      {"latency_41", 114},       {"training_drift_slow", 115},
      {"counter_readback", 104}, {"sector_clock_stop", 116}, {"snapshot_restart", 116},
      {"snapshot_seeds", 117},   {"snapshot_overflow", 118}, {"output_reset", 116},
      {"refused_count", 117},    {"alarm_clear", 118},      {"snapshot_reset", 119},
      {"training_drift_steps", 116}, {"training_drift_late", 120},
      {"sector_jitter", 121},        {"sector_jitter_edge", 122}};
  if (!seeds.count(name)) return false;
  st->name = name;
  st->seed = seeds[name];

  Builder b(tables, options, st);
  default_channels(st, b.rng());
  int64_t up = options.startup_crossings;  // first resynchronization word
  int64_t settle = 60;                      // words before it that are compared
  int64_t tail = b.latency() + 20;
  st->board_starts.push_back(0);
  bool long_run = options.long_run;

  if (name == "nominal" || name == "full_load") {
    bool full = name == "full_load";
    int64_t traffic = long_run ? 131072 : 2000;
    int64_t end_words = up + 1 + traffic;
    b.set_end(end_words + tail + (full ? 0 : kReadEverythingCrossings));
    b.resync(up);
    random_candidates(b, up + 1, end_words, 1.0 / 12.0);
    b.fill_to_rate(full ? 0.2 : 0.05, up + 1, end_words, all_links());
    finish(b, st, up - settle, end_words - 1);
    if (!full) read_everything(st, tables, up - 400, end_words + tail);
    return true;
  }

  if (name == "thread_saturation") {
    int64_t traffic = long_run ? 8000 : 1200;
    int64_t end_words = up + 1 + traffic;
    b.set_end(end_words + tail);
    b.resync(up);
    // A burst of 24, one of 5 as the first thread frees, then bursts of 20.
    // Only the first four of a burst carry tracks, since the links could not
    // carry 24 tracks in 24 crossings and the rest return unprocessed.
    int64_t x = up + 100;
    for (int i = 0; i < 24; i++) b.random_candidate(x + i, i < 4);
    x += 24 + 40;
    for (int i = 0; i < 5; i++) b.random_candidate(x + i, i < 4);
    x += 14;
    for (int i = 0; i < 4; i++) b.random_candidate(x + i, false);
    for (x = x + 100; x + 40 < end_words; x += 150)
      for (int i = 0; i < 20; i++) b.random_candidate(x + i, i < 4);
    b.fill_to_rate(0.05, up + 1, end_words, all_links());
    finish(b, st, up - settle, end_words - 1);
    return true;
  }

  // counter_readback is finder_worst_case, which fills every drop counter,
  // followed by the read of every counter and table
  if (name == "finder_worst_case" || name == "counter_readback") {
    bool readback = name == "counter_readback";
    int64_t traffic = long_run ? 6000 : 1200;
    int64_t end_words = up + 1 + traffic;
    b.set_end(end_words + tail + (readback ? kReadEverythingCrossings : 0));
    b.resync(up);
    std::uniform_int_distribution<int> short_cable(0, 8);
    for (auto& channel : st->channels) channel.cable_bits = short_cable(b.rng());
    // Full windows in all three stations, two or three outlier layers and the
    // road cap exceeded; a plain candidate follows each. The cables are kept
    // short because every crossing of cable is one frame less per window.
    int outliers = 2;
    for (int64_t x = up + 120; x + 80 < end_words; x += 150) {
      int region = b.region_on_chamber_edge();
      int curv = 0;
      b.candidate(x, region, curv, TrackShape(), false);
      for (int station = 0; station < sf::kStations; station++)
        b.worst_window(station, x, region, curv, outliers, 11);
      outliers = outliers == 2 ? 3 : 2;
      b.random_candidate(x + 1, false);
    }
    b.fill_to_rate(0.02, up + 1, end_words, all_links());
    finish(b, st, up - settle, end_words - 1);
    st->floors.push_back({"road_overflow", 1});
    if (readback) read_everything(st, tables, up - 400, end_words + tail);
    return true;
  }

  if (name == "resync_in_flight") {
    int64_t traffic = long_run ? 8000 : 1600;
    int64_t end_words = up + 1 + traffic;
    b.set_end(end_words + tail);
    // every resynchronization first, so that hits carry the right count
    int64_t second = up + 500;
    int64_t third = up + 1100;
    b.resync(up);
    b.resync(second);
    b.resync(third);
    random_candidates(b, up + 1, end_words, 1.0 / 12.0);
    for (int64_t dx = -40; dx <= 40; dx += 3)
      if (dx != 0) b.random_candidate(second + dx);
    b.random_candidate(third - 1);
    b.random_candidate(third + 1);
    b.random_candidate(third + b.window_offset() + 1);
    b.fill_to_rate(0.05, up + 1, end_words, all_links());
    finish(b, st, up - settle, end_words - 1);
    return true;
  }

  if (name == "sector_crc_error") {
    int64_t traffic = long_run ? 8000 : 1200;
    int64_t end_words = up + 1 + traffic;
    b.set_end(end_words + tail + 400);
    b.resync(up);
    random_candidates(b, up + 1, end_words, 1.0 / 12.0);
    std::uniform_int_distribution<int> bit(0, 31);
    for (int i = 0; i < 12; i++) {
      int64_t x = up + 100 + i * 80;
      b.random_candidate(x);
      b.corrupt_word(x, bit(b.rng()));                   // candidate word
      b.corrupt_word(x + 30, bit(b.rng()));              // idle word
    }
    b.reserved_word(up + 1050);
    b.reserved_word(up + 1051);
    b.fill_to_rate(0.05, up + 1, end_words, all_links());
    finish(b, st, up - settle, end_words - 1);

    // counters from the start of traffic, read once it has ended
    int64_t read = end_words + tail;
    st->host.push_back(write_step(up - 400, 0x000005, 1, "COUNTER_CLEAR"));
    st->host.push_back(counter_step(read, kRegSectorCrc, "sector_crc", "read SECTOR_CRC"));
    st->host.push_back(counter_step(read, kRegReservedTypes, "sector_reserved", "read RESERVED_TYPES"));
    st->host.push_back(counter_step(read, kRegCandidates, "good_candidate_words", "read CANDIDATES"));
    st->host.push_back(counter_step(read, kRegUnprocessed, "unprocessed", "read UNPROCESSED"));
    return true;
  }

  if (name == "sector_clock_stop") {
    // The forwarded sector clock is held low twice in traffic, first three
    // crossings after a candidate and then after idle words only. Each stop
    // is answered as an unaligned link until the link has aligned again on
    // idle words, and candidates then return at latency L. CLOCK_STATUS bit
    // 3 is read while the clock is stopped and once the link runs again.
    // A third stop lasts two bit times and drops one rising edge, which
    // slips the word cut with the write count running on.
    const int64_t stop_length = 400;
    const int64_t align_limit = 1200;
    int64_t first_stop = up + 600;
    int64_t first_return = first_stop + stop_length;
    int64_t second_stop = first_return + align_limit + 600;
    int64_t second_return = second_stop + stop_length;
    int64_t glitch = second_return + align_limit + 600;
    int64_t end_words = glitch + align_limit + (long_run ? 4000 : 900);
    b.set_end(end_words + tail + 500);
    b.resync(up);
    random_candidates(b, up + 1, first_stop - 40, 1.0 / 12.0);
    b.random_candidate(first_stop - 3);
    random_candidates(b, first_return + align_limit, second_stop - 100, 1.0 / 12.0);
    random_candidates(b, second_return + align_limit, glitch - 100, 1.0 / 12.0);
    random_candidates(b, glitch + align_limit, end_words, 1.0 / 12.0);
    b.fill_to_rate(0.05, up + 1, end_words, all_links());
    b.sector_stop(first_stop, first_return, align_limit);
    b.sector_stop(second_stop, second_return, align_limit);
    b.sector_glitch(glitch, 2, 2, align_limit);
    finish(b, st, up - settle, end_words - 1);

    st->host.push_back(write_step(up - 400, 0x000005, 1, "COUNTER_CLEAR"));
    for (int64_t stop : {first_stop, second_stop}) {
      // 2 us and 7 us into the stop
      for (int64_t after : {80, 280}) {
        HostStep stopped = read_step(stop + after, kRegClockStatus,
                                     "read CLOCK_STATUS " + std::to_string(after) +
                                         " crossings into the stop at " + std::to_string(stop));
        stopped.mask = 0x88;
        stopped.value = 0x80;
        st->host.push_back(stopped);
      }
      HostStep unlocked = read_step(stop + 280, kRegSectorUnlocked,
                                    "read SECTOR_UNLOCKED in the stop at " + std::to_string(stop));
      unlocked.at_least = 200;
      st->host.push_back(unlocked);
      HostStep running = read_step(stop + stop_length + align_limit, kRegClockStatus,
                                   "read CLOCK_STATUS after the stop at " + std::to_string(stop));
      running.mask = 0x88;
      running.value = 0x88;
      st->host.push_back(running);
    }
    HostStep dropped = read_step(glitch + 80, kRegClockStatus, "read CLOCK_STATUS after the short stop");
    dropped.mask = 0x88;
    dropped.value = 0x80;
    st->host.push_back(dropped);
    HostStep again = read_step(glitch + align_limit, kRegClockStatus,
                               "read CLOCK_STATUS once aligned after the short stop");
    again.mask = 0x88;
    again.value = 0x88;
    st->host.push_back(again);
    int64_t read = end_words + tail;
    st->host.push_back(counter_step(read, kRegSectorUnlocked, "sector_unlocked", "read SECTOR_UNLOCKED"));
    st->host.push_back(counter_step(read, kRegUnprocessed, "unprocessed", "read UNPROCESSED"));
    st->host.push_back(counter_step(read, kRegSectorCrc, "sector_crc", "read SECTOR_CRC"));
    st->host.push_back(counter_step(read, kRegCandidates, "good_candidate_words", "read CANDIDATES"));
    return true;
  }

  if (name == "sector_jitter" || name == "sector_jitter_edge") {
    // The forwarded clock comes 1.562 ns (sector_jitter_edge 1.600 ns)
    // after the nominal lane edges, and every lane edge moves by a draw in
    // +-50 ps (+-10 ps), so the lane edges reach the sampling point of the
    // default delay. From power-up the lanes send idle words, and the link
    // must align on them within the bound. A resynchronization and the
    // candidates follow the bound, and each candidate must come back
    // processed at latency L.
    bool edge = name == "sector_jitter_edge";
    st->sector.clock_offset_ps = edge ? 1600 : 1562;
    st->sector.jitter_ps = edge ? 10 : 50;
    st->sector.jitter_seed = st->seed;
    int count = edge ? 5 : 15;
    const int64_t spacing = 150;

    // The sender's tag is the low 8 bits of the crossing. The bound runs
    // from the core release, which comes about 400 crossings after power-up.
    b.set_tag_offset(0);
    int64_t start = std::max(up, kSectorRealignBound + 1000);
    int64_t clear = start - 150;
    int64_t first = start + 100;
    int64_t end_words = first + (count - 1) * spacing + 100;
    b.set_end(end_words + tail + 500);
    b.power_up_alignment(kSectorRealignBound, clear);
    b.resync(start);
    for (int i = 0; i < count; i++) b.random_candidate(first + i * spacing);
    b.fill_to_rate(0.05, start + 1, end_words, all_links());
    finish(b, st, 0, end_words - 1);

    // counters from after the alignment bound, read once traffic has ended
    st->host.push_back(write_step(clear, 0x000005, 1, "COUNTER_CLEAR"));
    st->counters_cleared = clear;
    HostStep aligned = read_step(start - 100, kRegClockStatus, "read CLOCK_STATUS after the bound");
    aligned.mask = 0x88;
    aligned.value = 0x88;
    st->host.push_back(aligned);
    int64_t read = end_words + tail;
    st->host.push_back(counter_step(read, kRegSectorUnlocked, "sector_unlocked", "read SECTOR_UNLOCKED"));
    st->host.push_back(counter_step(read, kRegSectorCrc, "sector_crc", "read SECTOR_CRC"));
    st->host.push_back(counter_step(read, kRegCandidates, "good_candidate_words", "read CANDIDATES"));
    st->host.push_back(counter_step(read, kRegUnprocessed, "unprocessed", "read UNPROCESSED"));
    return true;
  }

  if (name == "training_drift") {
    // DR-1: full load across several training windows, phase moving 0.35 bit
    // in each, 1.4 bits in all
    int64_t period = long_run ? 3564 : 1000;
    int windows = 4;
    int64_t length = 48;
    int64_t traffic = period * (windows + 1);
    int64_t end_words = up + 1 + traffic;
    b.set_end(end_words + tail);
    b.training_windows(up + period / 2, period, length, end_words);
    for (auto& channel : st->channels) {
      channel.drift_ps_per_window = 0.35 * kHitBitPs;
      channel.phase_ps = 0.3 * kHitBitPs;
    }
    // TRAIN_START and TRAIN_LEN are written in the configure state before
    // traffic, once the core domain is up; the resynchronization word is the
    // orbit marker
    HostStep core_up = read_step(1000, kRegClockStatus, "read CLOCK_STATUS, core domain up");
    core_up.mask = 0x10;
    core_up.value = 0x10;
    st->host.push_back(core_up);
    configure(st, 1000, {{kRegTrainStart, uint32_t(period / 2)}, {kRegTrainLen, uint32_t(length)}});
    HostStep readback = read_step(1000, kRegTrainLen, "read TRAIN_LEN");
    readback.expect = {length};
    st->host.push_back(readback);
    b.resync(up);
    random_candidates(b, up + 1, end_words, 1.0 / 12.0);
    b.fill_to_rate(0.2, up + 1, end_words, all_links());
    finish(b, st, up - settle, end_words - 1);
    for (int link : {0, 11}) {
      HostStep frames = read_step(end_words + tail - 200, kRegTrainingFrames + uint32_t(link),
                                  "read TRAINING_FRAMES link " + std::to_string(link));
      frames.at_least = 1;
      st->host.push_back(frames);
    }
    return true;
  }

  if (name == "training_drift_slow") {
    // DR-1 at the tracking rate of specification 9.4. The orbit is the
    // interface's 3564 crossings with a 119-crossing abort gap, and every
    // link runs at its limit in the filled part. One training window per
    // orbit opens 31 + CLOSE crossings after the last filled bunch, and in
    // each window the phase moves 8 taps (200 ps), later on even links and
    // earlier on odd ones, 4 ns in 20 windows.
    // TB_INJECT=drift:PS sets the move per window and gap:0 fills the abort
    // gap, to show that the checks catch them.
    const int64_t orbit = 3564, gap = 119, length = 48;
    const int64_t filled = orbit - gap;
    const int64_t train_start = filled - 1 + 31 + st->registers.close;
    double step_ps = 200.0;
    bool abort_gap = true;
    if (const char* inject = std::getenv("TB_INJECT")) {
      std::string text(inject);
      if (text.rfind("drift:", 0) == 0) step_ps = std::atof(text.c_str() + 6);
      if (text == "gap:0") abort_gap = false;
    }
    int windows = long_run ? 40 : 20;
    int64_t end_words = up + 1 + orbit * windows + 400;
    // a block read of 12 counters takes about 290 crossings
    b.set_end(end_words + tail + 2600);
    b.training_windows(up + train_start, orbit, length,
                       up + train_start + (windows - 1) * orbit + length);
    for (int link = 0; link < sf::kLinks; link++) {
      st->channels[link].drift_ps_per_window = link % 2 == 0 ? step_ps : -step_ps;
      st->channels[link].follow_slips = true;
    }

    // TRAIN_START and TRAIN_LEN in the configure state before traffic; the
    // resynchronization word is the orbit marker
    HostStep core_up = read_step(1000, kRegClockStatus, "read CLOCK_STATUS, core domain up");
    core_up.mask = 0x10;
    core_up.value = 0x10;
    st->host.push_back(core_up);
    configure(st, 1000, {{kRegTrainStart, uint32_t(train_start)}, {kRegTrainLen, uint32_t(length)}});
    HostStep readback = read_step(1000, kRegTrainLen, "read TRAIN_LEN");
    readback.expect = {length};
    st->host.push_back(readback);
    b.resync(up);

    // Candidates whose bunch A - K is filled, hits with a leading edge up to
    // 30 crossings after the last filled bunch
    int64_t k_offset = b.window_offset();
    for (int64_t o = up; o < end_words; o += orbit) {
      int64_t first = std::max(up + 1, o);
      int64_t end = std::min(end_words, o + (abort_gap ? filled : orbit));
      random_candidates(b, std::max(up + 1, first + k_offset), std::min(end_words, end + k_offset),
                        1.0 / 12.0);
      b.fill_to_rate(0.2, first, std::min(end_words, end + (abort_gap ? 30 : 0)), all_links());
    }
    finish(b, st, up - settle, end_words - 1);

    // BIT_SLIPS of every link once locked and after every window
    auto slip_read = [&](int64_t crossing, int64_t window_end, const std::string& label) {
      st->host.push_back(host_step(crossing, kOpBlockRead, kRegBitSlips, {}, {kOk}, label));
      st->host.back().request.length = uint16_t(sf::kLinks);
      st->slip_reads.push_back({window_end, label});
    };
    slip_read(up, -1, "read BIT_SLIPS before the windows");
    for (const Window& w : st->windows)
      slip_read(w.end_crossing + 20, w.end_crossing,
                "read BIT_SLIPS after the window ending in crossing " + std::to_string(w.end_crossing));
    st->min_slips = 1;
    st->check_held = true;

    // no lock loss and no word error on any link, late hits as the model's
    int64_t read = end_words + 20;
    std::vector<int64_t> zeros(sf::kLinks, 0);
    for (auto& entry : std::vector<std::pair<uint32_t, std::string>>{
             {kRegLockLoss, "read LOCK_LOSS"}, {kRegHeaderErrors, "read HEADER_ERRORS"},
             {kRegCrcErrors, "read CRC_ERRORS"}}) {
      HostStep step = host_step(read, kOpBlockRead, entry.first, {}, {kOk}, entry.second);
      step.request.length = uint16_t(sf::kLinks);
      step.expect = zeros;
      st->host.push_back(step);
    }
    for (int s = 0; s < sf::kStations; s++)
      st->host.push_back(counter_step(read, kRegLate + uint32_t(s), "late_station" + std::to_string(s),
                                      "read LATE station " + std::to_string(s)));
    for (int link : {0, 11}) {
      HostStep frames = read_step(read, kRegTrainingFrames + uint32_t(link),
                                  "read TRAINING_FRAMES link " + std::to_string(link));
      frames.at_least = 10 * windows;
      st->host.push_back(frames);
    }
    return true;
  }

  if (name == "training_drift_steps") {
    // DR-1 with the phase moving in the hit traffic. A 48-crossing window
    // every 600 crossings, and before each window the bit stream of every
    // link moves 125 ps later in five steps of 25 ps, 3.25 ns over 26
    // windows. The windows open 31 + CLOSE crossings after the last filled
    // bunch of a 119-crossing gap, so no hit waits behind them.
    const int64_t period = 600, gap = 119, length = 48;
    const int64_t filled = period - gap;
    const int64_t train_start = filled - 1 + 31 + st->registers.close;
    const int windows = 26;
    int64_t end_words = up + 1 + period * windows + 200;
    b.set_end(end_words + tail + 1400);
    b.training_windows(up + train_start, period, length,
                       up + train_start + (windows - 1) * period + length);
    for (auto& channel : st->channels) {
      channel.drift_ps_per_gap = 125.0;
      channel.follow_slips = true;
    }

    HostStep core_up = read_step(1000, kRegClockStatus, "read CLOCK_STATUS, core domain up");
    core_up.mask = 0x10;
    core_up.value = 0x10;
    st->host.push_back(core_up);
    configure(st, 1000, {{kRegTrainStart, uint32_t(train_start)}, {kRegTrainLen, uint32_t(length)}});
    b.resync(up);

    int64_t k_offset = b.window_offset();
    for (int64_t o = up; o < end_words; o += period) {
      int64_t first = std::max(up + 1, o);
      int64_t end = std::min(end_words, o + filled);
      random_candidates(b, std::max(up + 1, first + k_offset), std::min(end_words, end + k_offset),
                        1.0 / 12.0);
      b.fill_to_rate(0.05, first, std::min(end_words, end + 30), all_links());
    }
    finish(b, st, up - settle, end_words - 1);

    auto slip_read = [&](int64_t crossing, int64_t window_end, const std::string& label) {
      st->host.push_back(host_step(crossing, kOpBlockRead, kRegBitSlips, {}, {kOk}, label));
      st->host.back().request.length = uint16_t(sf::kLinks);
      st->slip_reads.push_back({window_end, label});
    };
    slip_read(up, -1, "read BIT_SLIPS before the windows");
    for (const Window& w : st->windows)
      slip_read(w.end_crossing + 20, w.end_crossing,
                "read BIT_SLIPS after the window ending in crossing " + std::to_string(w.end_crossing));
    st->min_slips = 1;
    st->max_slips = 1;
    st->check_held = true;

    int64_t read = end_words + 20;
    std::vector<int64_t> zeros(sf::kLinks, 0);
    for (auto& entry : std::vector<std::pair<uint32_t, std::string>>{
             {kRegLockLoss, "read LOCK_LOSS"}, {kRegHeaderErrors, "read HEADER_ERRORS"},
             {kRegCrcErrors, "read CRC_ERRORS"}}) {
      HostStep step = host_step(read, kOpBlockRead, entry.first, {}, {kOk}, entry.second);
      step.request.length = uint16_t(sf::kLinks);
      step.expect = zeros;
      st->host.push_back(step);
    }
    HostStep frames = read_step(read, kRegTrainingFrames, "read TRAINING_FRAMES link 0");
    frames.at_least = 10 * windows;
    st->host.push_back(frames);
    return true;
  }

  if (name == "training_drift_late") {
    // DR-1 with the window enabled only after link-up. Every link sends from
    // power-up with its bit edges half a bit after the link_eclk edges, so
    // the bit centres fall on those edges and tap 64 sits on a bit edge, and
    // locks while TRAIN_LEN is at its reset value 0. TRAIN_LEN = 48 is then
    // written in the configure state and a second resynchronization word
    // follows. Every 600 crossings a 48-crossing window opens 420 crossings
    // into the period, two candidates carry track hits in crossings 80 to
    // 160, and five steps of 25 ps between crossings 140 and 380 move every
    // bit stream later, 4.5 ns over 36 windows.
    const int64_t period = 600, opening = 420, length = 48;
    const int windows = 36;
    int64_t config = up + 300;
    int64_t resume = config + 500;
    int64_t end_words = resume + period * windows;
    b.set_end(end_words + tail + 1400);
    b.training_windows(resume + opening, period, length,
                       resume + opening + (windows - 1) * period + length);
    // The down-scan of link-up stops at the first header error below the
    // eye edge, which the frames met decide. With each cable below it stops
    // at tap 58, so the scan finds an eye cut off at tap 127. Other cables
    // stop it up to 18 taps lower.
    const int cables[sf::kLinks] = {1, 2, 5, 7, 8, 9, 10, 14, 18, 22, 24, 28};
    for (int link = 0; link < sf::kLinks; link++) {
      ChannelSettings& channel = st->channels[link];
      channel.cable_bits = cables[link];
      channel.phase_ps = 0.5 * kHitBitPs;
      channel.drift_ps_per_gap = 125.0;
      channel.drift_gap_from = int(opening - 140);
      channel.drift_gap_to = int(opening - 380);
      channel.follow_slips = true;
    }

    // TRAIN_LEN read at its reset value, then written once the links have
    // locked and carried the hits of the first candidates
    HostStep core_up = read_step(1000, kRegClockStatus, "read CLOCK_STATUS, core domain up");
    core_up.mask = 0x10;
    core_up.value = 0x10;
    st->host.push_back(core_up);
    HostStep reset_value = read_step(1000, kRegTrainLen, "read TRAIN_LEN at reset");
    reset_value.expect = {0};
    st->host.push_back(reset_value);
    configure(st, config, {{kRegTrainLen, uint32_t(length)}});
    HostStep readback = read_step(config, kRegTrainLen, "read TRAIN_LEN");
    readback.expect = {length};
    st->host.push_back(readback);
    st->quiet_end = resume;
    b.resync(up);
    b.resync(resume);

    random_candidates(b, up + 1, config - 20, 1.0 / 12.0);
    for (int64_t start = resume; start < end_words; start += period) {
      b.random_candidate(start + 120);
      b.random_candidate(start + 150);
    }
    finish(b, st, up - settle, end_words - 1);

    auto slip_read = [&](int64_t crossing, int64_t window_end, const std::string& label) {
      st->host.push_back(host_step(crossing, kOpBlockRead, kRegBitSlips, {}, {kOk}, label));
      st->host.back().request.length = uint16_t(sf::kLinks);
      st->slip_reads.push_back({window_end, label});
    };
    slip_read(resume, -1, "read BIT_SLIPS before the windows");
    for (const Window& w : st->windows)
      slip_read(w.end_crossing + 20, w.end_crossing,
                "read BIT_SLIPS after the window ending in crossing " + std::to_string(w.end_crossing));
    st->min_slips = 1;
    st->max_slips = 1;
    st->check_held = true;

    int64_t read = end_words + 20;
    std::vector<int64_t> zeros(sf::kLinks, 0);
    for (auto& entry : std::vector<std::pair<uint32_t, std::string>>{
             {kRegLockLoss, "read LOCK_LOSS"}, {kRegHeaderErrors, "read HEADER_ERRORS"},
             {kRegCrcErrors, "read CRC_ERRORS"}}) {
      HostStep step = host_step(read, kOpBlockRead, entry.first, {}, {kOk}, entry.second);
      step.request.length = uint16_t(sf::kLinks);
      step.expect = zeros;
      st->host.push_back(step);
    }
    HostStep frames = read_step(read, kRegTrainingFrames, "read TRAINING_FRAMES link 0");
    frames.at_least = 10 * windows;
    st->host.push_back(frames);
    return true;
  }

  if (name == "link_errors") {
    int64_t traffic = long_run ? 8000 : 3600;
    int64_t end_words = up + 1 + traffic;
    b.set_end(end_words + tail + 2400);
    b.resync(up);
    const int link = 5;
    random_candidates(b, up + 1, end_words, 1.0 / 12.0);

    // 7 isolated errors keep lock in any block phase
    int64_t frame = (up + 200) * 8 / kHitFrameBits;
    for (int i = 0; i < 7; i++) st->header_errors.push_back({link, frame + i * 9});

    // 40 in a row lose it in any block phase
    int64_t burst = (up + 700) * 8 / kHitFrameBits;
    for (int i = 0; i < 40; i++) st->header_errors.push_back({link, burst + i});
    int64_t burst_end = burst + 40;

    // candidates on the link's chamber while it is unlocked, and after relock
    int64_t unlocked_first = burst_end * kHitFrameBits / 8;
    int64_t unlocked_end = (burst_end + 30) * kHitFrameBits / 8;
    int64_t relocked = (burst_end + 600) * kHitFrameBits / 8;
    std::uniform_int_distribution<int> curv(-32, 31);
    for (int64_t x = up + 120; x + 60 < end_words; x += 37) {
      TrackShape shape;
      b.candidate(x, b.pick_region_in_chamber(link), curv(b.rng()), shape);
    }
    b.fill_to_rate(0.05, up + 1, end_words, all_links());

    // link 5 carries hits only while both receivers agree on its lock
    auto& hits = st->hits[link];
    hits.erase(std::remove_if(hits.begin(), hits.end(),
                              [&](const auto& h) {
                                int64_t crossing = h.second / 8;
                                int64_t quiet_first = burst * kHitFrameBits / 8 - 40;
                                return (crossing >= quiet_first && crossing < unlocked_first) ||
                                       (crossing >= unlocked_end && crossing < relocked);
                              }),
               hits.end());
    (void)unlocked_end;
    finish(b, st, up - settle, end_words - 1);
    st->floors.push_back({"header_errors_link5", 8});

    // No training window, so no bit slip, neither at link-up nor at the
    // relock of link 5 (interface 11.6)
    auto zero_read = [&](int64_t crossing, uint32_t base, const std::string& label) {
      HostStep step = host_step(crossing, kOpBlockRead, base, {}, {kOk}, label);
      step.request.length = uint16_t(sf::kLinks);
      step.expect.assign(sf::kLinks, 0);
      st->host.push_back(step);
    };
    zero_read(up - 900, kRegBitSlips, "read BIT_SLIPS after link-up");
    st->host.push_back(write_step(up - 400, 0x000005, 1, "COUNTER_CLEAR"));
    int64_t read = end_words + tail - 200;
    st->host.push_back(counter_step(read, kRegHeaderErrors + link,
                                    "header_errors_link5", "read HEADER_ERRORS link 5"));
    st->host.push_back(counter_step(read, kRegLockLoss + link,
                                    "lock_losses_link5", "read LOCK_LOSS link 5"));
    zero_read(read, kRegBitSlips, "read BIT_SLIPS after the relock");

    // COUNTER_CLEAR once traffic has ended clears every link counter
    st->host.push_back(write_step(read, 0x000005, 1, "COUNTER_CLEAR after traffic"));
    for (auto& entry : std::vector<std::pair<uint32_t, std::string>>{
             {kRegLockLoss, "LOCK_LOSS"}, {kRegHeaderErrors, "HEADER_ERRORS"},
             {kRegCrcErrors, "CRC_ERRORS"}, {kRegBitSlips, "BIT_SLIPS"},
             {0x000140, "ABSENT_TUBES"}, {kRegTrainingFrames, "TRAINING_FRAMES"}})
      zero_read(read, entry.first, "read every " + entry.second + " after the clear");
    return true;
  }

  if (name == "reset_mid_traffic") {
    // Core domain held in reset through RESET_CTRL in traffic, then
    // released with a read right behind the release. The hit links are
    // quiet from before the reset until they have locked again, and a new
    // resynchronization word makes candidates processed again.
    int64_t hold = up + 800;
    int64_t release = hold + 200;
    int64_t relock = release + options.startup_crossings;
    int64_t end_words = relock + (long_run ? 4000 : 900);
    b.set_end(end_words + tail + 400);
    b.resync(up);
    b.resync(relock);
    random_candidates(b, up + 1, hold - 60, 1.0 / 12.0);
    b.fill_to_rate(0.05, up + 1, hold - 80, all_links());
    random_candidates(b, hold - 60, relock + b.window_offset() + 1, 1.0 / 6.0, false);
    random_candidates(b, relock + b.window_offset() + 1, end_words, 1.0 / 12.0);
    b.fill_to_rate(0.05, relock + 4, end_words, all_links());
    for (auto& link : st->hits)
      std::stable_sort(link.begin(), link.end(),
                       [](const auto& a, const auto& c) { return a.second < c.second; });
    b.expectations(0, up - settle, hold - b.latency() - 10);
    b.expectations(relock - 100, relock - 100, end_words - 1);
    st->compare.push_back({0, up - settle + b.latency(), end_words - 1 + b.latency()});

    HostStep held = write_step(hold, kRegResetCtrl, 1, "RESET_CTRL core held");
    held.model = HostStep::kResetHold;
    st->host.push_back(held);
    st->host.push_back(read_step(hold + 60, kRegCandidates, "read CANDIDATES in reset", {kInReset}));
    HostStep down = read_step(hold + 60, kRegClockStatus, "read CLOCK_STATUS in reset");
    down.mask = 0x10;
    down.value = 0;
    st->host.push_back(down);
    HostStep freed = write_step(release, kRegResetCtrl, 0, "RESET_CTRL released");
    freed.model = HostStep::kResetRelease;
    st->host.push_back(freed);
    HostStep first = read_step(release, kRegCandidates, "read CANDIDATES right behind the release",
                               {kOk, kInReset});
    first.behind = true;
    st->host.push_back(first);
    st->host.push_back(read_step(release + 150, kRegCandidates, "read CANDIDATES after the release"));
    HostStep up_again = read_step(release + 150, kRegClockStatus, "read CLOCK_STATUS after the release");
    up_again.mask = 0x10;
    up_again.value = 0x10;
    st->host.push_back(up_again);
    int64_t read = end_words + tail;
    st->host.push_back(counter_step(read, kRegCandidates, "good_candidate_words", "read CANDIDATES at the end"));
    st->host.push_back(counter_step(read, kRegUnprocessed, "unprocessed", "read UNPROCESSED at the end"));
    st->host.push_back(counter_step(read, 0x000188, "slips", "read SLIPS at the end"));
    return true;
  }

  if (name == "latency_41") {
    // The smallest latency, L = 41, with K = 63 and CLOSE at its limit
    // K + L - 68 = 36, written in the configure state before traffic in an
    // order that keeps every intermediate set valid
    HostStep core_up = read_step(1000, kRegClockStatus, "read CLOCK_STATUS, core domain up");
    core_up.mask = 0x10;
    core_up.value = 0x10;
    st->host.push_back(core_up);
    configure(st, 1000, {{kRegLatency + 1, 63}, {kRegLatency + 2, 36}, {kRegLatency, 41}});
    HostStep readback = read_step(1000, kRegLatency, "read LATENCY");
    readback.expect = {41};
    st->host.push_back(readback);
    b.set_schedule(41, 63);
    int64_t traffic = long_run ? 131072 : 2000;
    int64_t end_words = up + 1 + traffic;
    b.set_end(end_words + tail);
    b.resync(up);
    random_candidates(b, up + 1, end_words, 1.0 / 12.0);
    b.fill_to_rate(0.05, up + 1, end_words, all_links());
    finish(b, st, up - settle, end_words - 1);
    return true;
  }

  if (name == "configure_state") {
    // DR-6: a road entry written while running is refused and changes no
    // frame. In the configure state it, the inner layer heights and one r-t
    // entry of each station are written and kept, and the frames after
    // RUN = 1 are compared with a model built with the new tables. The
    // first write after RUN = 1 meets the running state. Candidates stay
    // away from the run-state changes (quiet_end).
    int64_t running_write = up + 400;
    int64_t config = up + 1000;
    int64_t resume = config + 2500;
    int64_t end_words = resume + (long_run ? 4000 : 900);
    b.set_end(end_words + tail + 200);
    b.resync(up);
    int region = b.pick_region();
    std::uniform_int_distribution<int> curv(-32, 31);
    random_candidates(b, up + 1, config - 5, 1.0 / 12.0);
    for (int64_t x = running_write + 101; x < config - 40; x += 37)
      b.candidate(x, region, curv(b.rng()), TrackShape());
    random_candidates(b, resume, end_words, 1.0 / 12.0);
    for (int64_t x = resume + 21; x < end_words - 40; x += 41)
      b.candidate(x, region, curv(b.rng()), TrackShape());
    b.fill_to_rate(0.05, up + 1, end_words, all_links());
    finish(b, st, up - settle, end_words - 1);
    st->quiet_end = resume;

    // inner station road entry of the region, bits 59:32 at the odd address
    uint32_t road_high = kTableRoad + 2 * uint32_t(region) + 1;
    uint32_t original = uint32_t(tables.road[0][size_t(region)] >> 32);
    uint32_t changed = original ^ 0x4000;  // pos0 moved by 1 mm
    st->table_writes.push_back({road_high, changed, "road"});
    st->tables_from = resume;

    // Only the layer height and chi-square tables have a read path. A read
    // of any other table returns the running status while running and the
    // bad-address status in the configure state (interface 11.5).
    uint32_t rt_address = kTableRt + 0x0123;
    uint32_t height_address = kTableLayerHeight + 0;
    uint32_t chi_address = kTableChiSquare + 0x10 * 1 + 5;
    st->host.push_back(write_step(running_write, road_high, changed, "road write while running", {kRunning}));
    st->host.push_back(read_step(running_write, road_high, "road read while running", {kRunning}));
    HostStep stop = host_step(config, kOpRunState, kRegRun, {0}, {kOk}, "run state 0, drain");
    stop.model = HostStep::kRunStop;
    st->host.push_back(stop);
    HostStep state = read_step(config, kRegRunState, "read RUN_STATE in configure");
    state.expect = {0};
    st->host.push_back(state);
    // With K = 63 each value below breaks one rule of interface 11.3 alone:
    // CLOSE = 55 only C <= 54, LATENCY = 40 only 41 <= L. The defaults are
    // written back whatever the answers, and no candidate arrives meanwhile.
    st->host.push_back(write_step(config, kRegLatency + 1, 63, "WINDOW_OFS 63"));
    st->host.push_back(write_step(config, kRegLatency + 2, 55, "CLOSE 55 refused", {kBadValue}));
    st->host.push_back(write_step(config, kRegLatency, 40, "LATENCY 40 refused", {kBadValue}));
    st->host.push_back(write_step(config, kRegLatency, 60, "LATENCY 60 again"));
    st->host.push_back(write_step(config, kRegLatency + 2, 32, "CLOSE 32 again"));
    st->host.push_back(write_step(config, kRegLatency + 1, 40, "WINDOW_OFS 40 again"));
    st->host.push_back(write_step(config, 0x000013, 3, "MAX_REMOVE 3 refused", {kBadValue}));
    st->host.push_back(write_step(config, road_high, changed, "road write in configure"));
    st->host.push_back(read_step(config, road_high, "road read in configure", {kBadAddress}));
    st->host.push_back(read_step(config, rt_address, "r-t read in configure", {kBadAddress}));
    // a negative height reads as its 12 bits, unused bits zero
    HostStep height = read_step(config, height_address, "layer height read in configure");
    height.expect = {int64_t(uint16_t(tables.zq[0][0]) & 0xfff)};
    st->host.push_back(height);
    HostStep chi = read_step(config, chi_address, "chi-square read in configure");
    chi.expect = {int64_t(tables.chi2[1][5] & 0xffffff)};
    st->host.push_back(chi);
    // The inner station's layers move up by 1 mm together, which keeps the
    // fit inverse table exact, and the height sum tables are filled again.
    for (uint32_t layer = 0; layer < 8; layer++) {
      uint32_t moved = uint32_t(tables.zq[0][layer] + 4) & 0xfff;
      st->table_writes.push_back({kTableLayerHeight + layer, moved, "layer height"});
      st->host.push_back(write_step(config, kTableLayerHeight + layer, moved, "layer height in configure"));
    }
    // In each station the r-t entry that most track hits after RUN = 1 use
    // moves by 1 mm, outward unless that leaves the 9 bits.
    for (int station = 0; station < sf::kStations; station++) {
      int entry = b.busiest_rt_entry(station, resume, end_words);
      uint32_t radius = tables.rt[size_t(station)][size_t(entry)];
      uint32_t moved = radius + 32 <= 0x1ff ? radius + 32 : radius - 32;
      uint32_t address = kTableRt + 0x800 * uint32_t(station) + uint32_t(entry);
      std::string group = "station " + std::to_string(station) + " r-t";
      st->table_writes.push_back({address, moved, group});
      st->host.push_back(write_step(config, address, moved, group + " write in configure"));
    }
    HostStep start = host_step(config, kOpRunState, kRegRun, {1}, {kOk}, "run state 1");
    start.model = HostStep::kRunStart;
    st->host.push_back(start);
    // the same word again, so that its outcome changes no frame
    HostStep first = write_step(config, road_high, changed, "road write right behind run state 1",
                                {kOk, kRunning});
    first.behind = true;
    st->host.push_back(first);
    HostStep running = read_step(config, kRegRunState, "read RUN_STATE running");
    running.expect = {2};
    st->host.push_back(running);
    st->host.push_back(write_step(config, road_high, original, "road write running again", {kRunning}));
    return true;
  }

  if (name == "sector_phase_sweep") {
    // one point of the sweep: sector words only, compared once the sector
    // link has aligned, read back at the end. The core leaves its reset near
    // crossing 400 and the link aligns within 2,010 crossings of that on a
    // clean stream (interface 3.3), so the words start at 2,600.
    int64_t first = 2600, end_words = 3300;
    b.set_end(end_words + tail + 500);
    if (options.sector_phase_ps >= 0) st->sector.phase_ps = options.sector_phase_ps;
    b.resync(first - 100);
    for (int64_t x = first; x < end_words; x += 7) b.random_candidate(x, false);
    finish(b, st, first - settle, end_words - 1);
    // ALARM is sticky: read once the link is aligned, cleared, read at the end
    st->host.push_back(read_step(first - 100, kRegAlarm, "read ALARM after alignment"));
    st->host.push_back(write_step(first - 100, kRegAlarm, 0xff, "clear ALARM"));
    int64_t read = end_words + tail;
    st->host.push_back(read_step(read, kRegSectorPhase, "read SECTOR_PHASE"));
    st->host.push_back(read_step(read, kRegSectorDelay, "read SECTOR_DELAY"));
    st->host.push_back(read_step(read, kRegAlarm, "read ALARM"));
    return true;
  }

  if (name == "snapshot_restart") {
    // A stop or an abort ends any capture, and a capture after a stopped one
    // runs its whole count (interface 12.1 and 12.4). Four captures in light
    // traffic, each at its own base: stopped about 300 crossings in, 5000
    // crossings to the end, stopped, and aborted by RUN = 0.
    int64_t first = up + 300;
    int64_t second = first + 900;
    int64_t third = second + 5600;
    int64_t fourth = third + 1000;
    int64_t abort = fourth + 600;
    int64_t end_words = abort - 150;
    b.set_end(abort + tail + 600);
    b.resync(up);
    random_candidates(b, up + 1, end_words, 1.0 / 12.0);
    b.fill_to_rate(0.05, up + 1, end_words, all_links());
    finish(b, st, up - settle, end_words - 1);

    capture_steps(st, first, 0x000000, 2000, "capture 1");
    st->host.push_back(write_step(first + 600, kRegSnapshotCtrl, 2, "capture 1 stop"));
    st->host.push_back(status_step(first + 750, 0xff, 0x04, "read SNAPSHOT_STATUS after capture 1"));
    capture_steps(st, second, 0x040000, 5000, "capture 2");
    st->host.push_back(status_step(second + 5450, 0xff, 0x0c, "read SNAPSHOT_STATUS after capture 2"));
    capture_steps(st, third, 0x080000, 2000, "capture 3");
    st->host.push_back(write_step(third + 600, kRegSnapshotCtrl, 2, "capture 3 stop"));
    st->host.push_back(status_step(third + 750, 0xff, 0x04, "read SNAPSHOT_STATUS after capture 3"));
    capture_steps(st, fourth, 0x0c0000, 2000, "capture 4");
    HostStep stop = host_step(abort, kOpRunState, kRegRun, {0}, {kOk}, "capture 4 abort, run state 0");
    stop.model = HostStep::kRunStop;
    st->host.push_back(stop);
    st->host.push_back(status_step(abort + 150, 0xff, 0x24, "read SNAPSHOT_STATUS after capture 4"));

    st->captures.push_back(capture_of("capture 1", Capture::kStop, "capture 1 stop", 0x000000, 2000, 0));
    st->captures.push_back(capture_of("capture 2", Capture::kCount, "", 0x040000, 5000, 1));
    st->captures.push_back(capture_of("capture 3", Capture::kStop, "capture 3 stop", 0x080000, 2000, 0));
    st->captures.push_back(capture_of("capture 4", Capture::kAbort, "capture 4 abort, run state 0", 0x0c0000,
                                      2000, 4));
    return true;
  }

  if (name == "snapshot_seeds") {
    // The seed words of a capture are those of capture crossings Z0 to its
    // last crossing, the header holds the threads of earlier seeds, and a
    // replay starts every thread once (interface 12.2, specification 10.4).
    // A candidate in every third crossing, a few with tracks, and captures
    // of 300, 1, 2 and 3 crossings, the first started about 40 crossings
    // into the candidates. The first two are replayed once traffic ends.
    int64_t stream = up + 200;
    int64_t first = stream - 130;
    int64_t end_words = first + 2300;
    int64_t replays = end_words + b.latency() + 100;
    b.set_end(replays + 2400);
    b.resync(up);
    for (int64_t x = stream; x < end_words; x += 3) b.random_candidate(x, (x - stream) % 24 == 0);
    b.fill_to_rate(0.05, up + 1, end_words, all_links());
    finish(b, st, up - settle, end_words - 1);

    const int lengths[4] = {300, 1, 2, 3};
    for (int k = 0; k < 4; k++) {
      std::string label = "capture " + std::to_string(k + 1);
      int64_t at = k == 0 ? first : first + 300 + 500 * k;
      uint32_t base = 0x040000 * uint32_t(k);
      capture_steps(st, at, base, lengths[k], label);
      st->host.push_back(status_step(at + (k == 0 ? 700 : 400), 0xff, 0x0c,
                                     "read SNAPSHOT_STATUS after " + label));
      st->captures.push_back(capture_of(label, Capture::kCount, "", base, lengths[k], 1));
    }
    replay_steps(st, replays, 0x000000, "replay of capture 1");
    st->host.push_back(status_step(replays + 1000, 0xc2, 0, "read SNAPSHOT_STATUS after the replay of capture 1"));
    compare_reads(st, replays + 1000, "replay of capture 1");
    replay_steps(st, replays + 1200, 0x040000, "replay of capture 2");
    st->host.push_back(status_step(replays + 1900, 0xc2, 0, "read SNAPSHOT_STATUS after the replay of capture 2"));
    compare_reads(st, replays + 1900, "replay of capture 2");
    st->captures[0].replay_label = "replay of capture 1";
    st->captures[1].replay_label = "replay of capture 2";
    return true;
  }

  if (name == "snapshot_overflow") {
    // A capture that overflows its FIFO is excluded from comparison
    // (specification 10.2). A capture of 2600 crossings overflows once
    // every link sends hit frames back to back and a candidate comes in
    // every crossing, and its replay leaves COMPARED and MISMATCHES at zero.
    // The first 800 crossings of hit capture carry light traffic, because
    // the replay of the loaded part underruns and stops, and only the
    // candidates before it can be compared.
    int64_t first = up + 200;
    int64_t loaded = first + 1000;
    int64_t end_words = first + 3000;
    int64_t replay = end_words + 2600;
    b.set_end(replay + 3700);
    b.resync(up);
    random_candidates(b, up + 1, loaded, 1.0 / 12.0);
    b.fill_to_rate(0.05, up + 1, loaded, all_links());
    for (int64_t x = loaded; x < end_words; x++) b.random_candidate(x, false);
    b.back_to_back(loaded, end_words);
    finish(b, st, up - settle, end_words - 1);

    capture_steps(st, first, 0x000000, 2600, "capture 1");
    st->host.push_back(status_step(end_words + 2200, 0xff, 0x1c, "read SNAPSHOT_STATUS after capture 1"));
    st->host.push_back(read_step(end_words + 2200, kRegCaptureWords, "read CAPTURE_WORDS"));
    HostStep drops = read_step(end_words + 2200, kRegCaptureDrops, "read CAPTURE_DROPS");
    drops.at_least = 1;
    st->host.push_back(drops);
    HostStep alarm = read_step(end_words + 2200, kRegAlarm, "read ALARM");
    alarm.mask = 0x40;
    alarm.value = 0x40;
    st->host.push_back(alarm);
    replay_steps(st, replay, 0x000000, "replay of capture 1");
    st->host.push_back(status_step(replay + 3300, 0x02, 0, "read SNAPSHOT_STATUS after the replay of capture 1"));
    compare_reads(st, replay + 3300, "replay of capture 1");
    Capture capture = capture_of("capture 1", Capture::kCount, "", 0x000000, 2600, 3);
    capture.model = false;
    capture.compared = false;
    capture.replay_label = "replay of capture 1";
    capture.replay_whole = false;
    st->captures.push_back(capture);
    return true;
  }

  if (name == "snapshot_reset") {
    // A core reset aborts a capture without header words 3 and 4 and clears
    // SNAPSHOT_STATUS, also in the seed tail of its last four crossings, and
    // an SRAM reset aborts it with the aborted bit set (interface 12.3 and
    // specification 13.1). Three captures, each at its own base: a core
    // reset 400 crossings into the first, one in the seed tail of a
    // 54-crossing capture, and an SRAM reset 400 crossings into the third.
    // The second reset is sent right behind the start's reply, which puts it
    // in the second crossing of the tail, and the testbench fails the case
    // when it misses the tail. The hit links stay quiet after the first
    // reset, and a resynchronization word follows every release.
    int64_t first = up + 300;
    int64_t hold1 = first + 400;
    int64_t second = hold1 + 500;
    int64_t hold2 = second;
    int64_t third = hold2 + 500;
    int64_t hold3 = third + 400;
    int64_t end_words = hold3 + 300;
    b.set_end(end_words + tail + 300);
    b.resync(up);
    random_candidates(b, up + 1, hold1 - 60, 1.0 / 12.0);
    b.fill_to_rate(0.05, up + 1, hold1 - 80, all_links());
    b.resync(hold1 + 300);
    for (int64_t x = second + 150; x < second + 330; x += 2) b.random_candidate(x, false);
    b.resync(hold2 + 450);
    random_candidates(b, third, end_words, 1.0 / 12.0, false);
    for (auto& link : st->hits)
      std::stable_sort(link.begin(), link.end(),
                       [](const auto& a, const auto& c) { return a.second < c.second; });
    b.expectations(0, up - settle, hold1 - b.latency() - 10);
    st->compare.push_back({0, up - settle + b.latency(), end_words - 1 + b.latency()});

    const int64_t holds[2] = {hold1, hold2};
    for (int k = 0; k < 2; k++) {
      std::string number = std::to_string(k + 1);
      capture_steps(st, k == 0 ? first : second, 0x040000 * uint32_t(k), k == 0 ? 2000 : 54,
                    "capture " + number);
      HostStep held = write_step(holds[k], kRegResetCtrl, 1, "RESET_CTRL core held " + number);
      held.model = HostStep::kResetHold;
      st->host.push_back(held);
      HostStep freed = write_step(holds[k] + 60, kRegResetCtrl, 0, "RESET_CTRL core released " + number);
      freed.model = HostStep::kResetRelease;
      st->host.push_back(freed);
      st->host.push_back(status_step(holds[k] + 200, 0xff, 0x00,
                                     "read SNAPSHOT_STATUS after core reset " + number));
      Capture capture = capture_of("capture " + number, Capture::kCount, "", 0x040000 * uint32_t(k),
                                   k == 0 ? 2000 : 54, 0);
      capture.reset_label = held.label;
      capture.tail_reset = k == 1;
      st->captures.push_back(capture);
    }
    capture_steps(st, third, 0x080000, 2000, "capture 3");
    HostStep held = write_step(hold3, kRegResetCtrl, 2, "RESET_CTRL SRAM held");
    held.model = HostStep::kSramReset;
    st->host.push_back(held);
    st->host.push_back(write_step(hold3 + 60, kRegResetCtrl, 0, "RESET_CTRL SRAM released"));
    st->host.push_back(status_step(hold3 + 200, 0xff, 0x24, "read SNAPSHOT_STATUS after the SRAM reset"));
    Capture capture = capture_of("capture 3", Capture::kCount, "", 0x080000, 2000, 0);
    capture.reset_label = held.label;
    st->captures.push_back(capture);
    return true;
  }

  if (name == "output_reset") {
    // Six resets of the output domain through RESET_CTRL in traffic, held
    // 30 to 60 crossings, then OUTPUT_DELAY moved to 2 and then to 0 in the
    // configure state, and the traffic after it sent at 0. The lanes must fall quiet in each reset, every frame
    // on them must be whole, and every frame sent must be the model's.
    int64_t first_reset = up + 200;
    int64_t spacing = 300;
    int64_t config = first_reset + 6 * spacing;
    int64_t moved = config + 400;
    int64_t resume = moved + 400;
    int64_t end_words = resume + (long_run ? 4000 : 600);
    b.set_end(end_words + tail);
    b.resync(up);
    random_candidates(b, up + 1, config - 5, 1.0 / 4.0, false);
    random_candidates(b, up + 1, config - 5, 1.0 / 12.0);
    random_candidates(b, resume, end_words, 1.0 / 4.0, false);
    b.fill_to_rate(0.05, up + 1, end_words, all_links());
    finish(b, st, up - settle, end_words - 1);
    st->quiet_end = resume;

    // the release follows the hold request without waiting for its reply
    for (int k = 0; k < 6; k++) {
      int64_t hold = first_reset + k * spacing;
      std::string number = " " + std::to_string(k + 1);
      HostStep held = write_step(hold, kRegResetCtrl, 4, "RESET_CTRL output held" + number);
      held.lanes = HostStep::kLanesStop;
      st->host.push_back(held);
      HostStep freed = write_step(hold + 30 + 6 * k, kRegResetCtrl, 0,
                                  "RESET_CTRL output released" + number);
      freed.behind = true;
      freed.lanes = HostStep::kLanesStart;
      st->host.push_back(freed);
    }

    HostStep stop = host_step(config, kOpRunState, kRegRun, {0}, {kOk}, "run state 0, drain");
    stop.model = HostStep::kRunStop;
    st->host.push_back(stop);
    for (auto& setting : std::vector<std::pair<int64_t, uint32_t>>{{config, 2}, {moved, 0}}) {
      HostStep delay = write_step(setting.first, kRegOutputDelay, setting.second,
                                  "OUTPUT_DELAY " + std::to_string(setting.second) + " in configure");
      delay.model = HostStep::kConfigureWrite;
      delay.lanes = HostStep::kLanesRealign;
      st->host.push_back(delay);
    }
    HostStep start = host_step(moved, kOpRunState, kRegRun, {1}, {kOk}, "run state 1");
    start.model = HostStep::kRunStart;
    st->host.push_back(start);
    return true;
  }

  if (name == "refused_count") {
    // Requests of the register space refused by the Ethernet register file,
    // by the bridge and by the core, each followed by a read of REFUSED.
    // IN_RESET, the memory space and the protocol's own codes leave it
    // unchanged. The configure state is entered and left with plain writes
    // of RUN, which the model is not told of, so no candidate comes near it.
    int64_t start = up + 100;
    int64_t config = up + 3000;
    int64_t settled = config + 300;
    int64_t resume = config + 1500;
    int64_t end_words = resume + (long_run ? 4000 : 600);
    b.set_end(end_words + tail);
    b.resync(up);
    random_candidates(b, up + 1, config - 5, 1.0 / 12.0);
    random_candidates(b, resume, end_words, 1.0 / 12.0);
    b.fill_to_rate(0.05, up + 1, end_words, all_links());
    finish(b, st, up - settle, end_words - 1);

    st->host.push_back(write_step(start, 0x000005, 1, "COUNTER_CLEAR"));
    auto refused = [&](int64_t crossing, uint32_t address, std::vector<uint32_t> data, int status,
                       const std::string& label) {
      Opcode opcode = data.empty() ? kOpRead : kOpWrite;
      refused_step(st, host_step(crossing, opcode, address, data, {status}, label));
    };

    // answered by the Ethernet register file
    refused(start, kRegBoardId, {1}, kReadOnly, "BOARD_ID write");
    refused(start, kRegRunState, {0}, kReadOnly, "RUN_STATE write");
    refused(start, kRegProtoStatus, {0}, kReadOnly, "PROTO_STATUS write");
    refused(start, kRegClockStatus, {0}, kReadOnly, "CLOCK_STATUS write");
    refused(start, 0x00007F, {1}, kBadAddress, "write of unknown word 0x7f");
    refused(start, 0x00000F, {}, kBadAddress, "read of unknown word 0x0f");

    // answered by the bridge and the core
    uint32_t road = kTableRoad + 2 * uint32_t(b.pick_region()) + 1;
    refused(start, road, {0}, kRunning, "road write while running");
    refused(start, kRegCandidates, {0}, kReadOnly, "CANDIDATES write");
    refused(start, kRegSnapshotStatus, {0}, kReadOnly, "SNAPSHOT_STATUS write");
    refused(start, 0x000200, {}, kBadAddress, "read of unknown word 0x200");
    refused(start, kRegSnapshotCtrl, {6}, kBadValue, "SNAPSHOT_CTRL 6");
    refused(start, kRegSnapshotCtrl, {1}, kOk, "SNAPSHOT_CTRL 1, capture");
    refused(start, kRegSnapshotCtrl, {1}, kBusy, "SNAPSHOT_CTRL 1 while capturing");
    refused(start, 0x000038, {8}, kBusy, "CAPTURE_BASE write while capturing");
    refused(start, kRegSnapshotCtrl, {2}, kOk, "SNAPSHOT_CTRL 2, capture stopped");

    // not counted
    refused(start, kMemorySpace, {}, kBadAddress, "read of the memory space");
    HostStep length = host_step(start, kOpRead, kRegBoardId, {}, {kBadLength}, "read of two words");
    length.request.length = 2;
    refused_step(st, length);
    HostStep opcode = host_step(start, Opcode(9), kRegBoardId, {}, {kBadOpcode}, "opcode 9");
    refused_step(st, opcode);
    st->host.push_back(write_step(start, kRegResetCtrl, 2, "RESET_CTRL SRAM held"));
    refused(start, kRegSnapshotCtrl, {1}, kInReset, "SNAPSHOT_CTRL 1 with the SRAM domain in reset");
    st->host.push_back(write_step(start, kRegResetCtrl, 0, "RESET_CTRL SRAM released"));

    // A plain write of RUN is answered at once, so a write right behind it
    // meets the drain.
    st->host.push_back(write_step(config, kRegRun, 0, "RUN 0, drain"));
    HostStep draining = write_step(config, road, 0, "road write while draining", {kDraining});
    draining.behind = true;
    refused_step(st, draining);
    refused(settled, kRegLatency, {40}, kBadValue, "LATENCY 40 in configure");
    refused(settled, kTableRt + 0x0123, {}, kBadAddress, "r-t read in configure");
    st->host.push_back(write_step(settled, kRegRun, 1, "RUN 1"));

    // a clear takes every refusal back
    st->host.push_back(write_step(resume, 0x000005, 1, "COUNTER_CLEAR at the end"));
    HostStep cleared = read_step(resume, kRegRefused, "read REFUSED after the clear");
    cleared.model_counter = "refused";
    st->host.push_back(cleared);
    return true;
  }

  if (name == "alarm_clear") {
    // ALARM cleared at the reset values and read 100 crossings later, after
    // power-up, after each of four core resets, which clear the crossing
    // marker at either core cycle of a crossing, and after an output reset.
    // Frames are compared before the resets, from crossing 2,600, after the
    // sector link has aligned as in sector_phase_sweep.
    int64_t first = 2600, end_words = 3300;
    int64_t core = end_words + tail + 100;
    int64_t output = core + 4 * 500;
    b.set_end(output + 800);
    b.resync(first - 100);
    for (int64_t x = first; x < end_words; x += 7) b.random_candidate(x, false);
    finish(b, st, first - settle, end_words - 1);
    auto clear_and_read = [&](int64_t crossing, const std::string& when) {
      st->host.push_back(write_step(crossing, kRegAlarm, 0xff, "clear ALARM " + when));
      HostStep alarm = read_step(crossing + 100, kRegAlarm, "read ALARM " + when);
      alarm.expect = {0};
      st->host.push_back(alarm);
    };
    clear_and_read(first, "after power-up");
    for (int k = 0; k < 4; k++) {
      int64_t hold = core + 500 * k;
      std::string number = std::to_string(k + 1);
      st->host.push_back(write_step(hold, kRegResetCtrl, 1, "RESET_CTRL core held " + number));
      st->host.push_back(write_step(hold, kRegResetCtrl, 0, "RESET_CTRL core released " + number));
      clear_and_read(hold + 300, "after core reset " + number);
    }
    st->host.push_back(write_step(output, kRegResetCtrl, 4, "RESET_CTRL output held"));
    st->host.push_back(write_step(output, kRegResetCtrl, 0, "RESET_CTRL output released"));
    clear_and_read(output + 300, "after an output reset");
    return true;
  }

  if (name == "clock_loss") {
    // DR-7: crossing clock stopped for 40 crossings in traffic. The links
    // stay quiet from before the loss to the next resynchronization word, so
    // no hit carries a count from before the loss.
    int64_t loss = up + 600;
    int64_t restored = loss + 40;
    int64_t recovered = restored + options.startup_crossings;
    int64_t second = recovered + 150;
    int64_t traffic_end = second + (long_run ? 4000 : 900);
    b.set_end(traffic_end + tail);
    st->clock_gaps.push_back({loss, restored});
    b.resync(up);
    b.resync(second);
    random_candidates(b, up + 1, loss - 1, 1.0 / 12.0);
    b.fill_to_rate(0.05, up + 1, loss - 80, all_links());

    // before the loss: words answered before it
    int64_t compare_first = up - settle;
    b.expectations(0, compare_first, loss - b.latency() - 1);
    st->compare.push_back({0, compare_first + b.latency(), loss - 1});

    // after it: unprocessed until the resynchronization, then processed
    random_candidates(b, recovered, second, 1.0 / 8.0, false);
    int64_t clean = second + b.window_offset() + 1;
    random_candidates(b, second + 1, clean, 1.0 / 12.0, false);
    random_candidates(b, clean, traffic_end, 1.0 / 12.0);
    b.fill_to_rate(0.05, second + 4, traffic_end, all_links());
    st->board_starts.back() = 0;
    b.expectations(restored, recovered, traffic_end - 1);
    for (auto& link : st->hits)
      std::stable_sort(link.begin(), link.end(),
                       [](const auto& a, const auto& c) { return a.second < c.second; });
    st->compare.push_back({0, recovered + b.latency(), traffic_end - 1 + b.latency()});
    return true;
  }

  return false;
}

}  // namespace tb
