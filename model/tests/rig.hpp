// ============================================================================
// rig.hpp
// Stimulus driver around the model's board
// ============================================================================
#pragma once

#include <algorithm>
#include <cmath>
#include <map>
#include <memory>
#include <stdexcept>
#include <tuple>
#include <vector>

#include "reference.hpp"
#include "sf_model.hpp"

namespace rig {

// ---------------------------------------------------------------------------
// Table content used by the chain tests
// ---------------------------------------------------------------------------
// standard layer heights, q4
constexpr std::array<int16_t, 8> kStandardZq = {-652, -548, -444, -340, 340, 444, 548, 652};

inline uint32_t tube_entry(bool present, int layer, int64_t y, int t0) {
  return (uint32_t(present) << 31) | (uint32_t(layer & 7) << 28) |
         (uint32_t(y & 0x7FFFF) << 9) | uint32_t(t0 & 0x1FF);
}

inline std::array<uint16_t, 1024> root_table() {
  std::array<uint16_t, 1024> table{};
  for (int i = 0; i < 1024; ++i) {
    double m = double(reference::sign_extend(uint64_t(i) << 6, 16)) / 16384.0;
    table[i] = uint16_t(std::floor(std::sqrt(1.0 + m * m) * 16384.0));
  }
  return table;
}

// radius in u32 equal to td[9:1], so a drift time of td fine is td / 2 u32
inline void linear_rt(sf::Tables& tables) {
  for (int s = 0; s < 3; ++s)
    for (int a = 0; a < 2048; ++a) tables.rt[s][a] = uint16_t(a & 511);
}

inline void set_zq(sf::Tables& tables, int station, const std::array<int16_t, 8>& zq) {
  tables.zq[station] = zq;
  for (int mask = 0; mask < 256; ++mask) tables.inv[station][mask] = reference::inverse(zq, mask);
}

inline sf::Tables default_tables() {
  sf::Tables tables{};
  for (auto& link : tables.tubemap) link.fill(0);
  linear_rt(tables);
  for (int s = 0; s < 3; ++s) {
    set_zq(tables, s, kStandardZq);
    tables.chi2[s].fill(1000);
    tables.road[s].fill(0);
  }
  tables.root = root_table();
  return tables;
}

inline reference::FinderTables finder_tables(const sf::Tables& tables, int station) {
  reference::FinderTables t;
  t.rt = tables.rt[station];
  t.zq = tables.zq[station];
  t.inv = tables.inv[station];
  t.chi2 = tables.chi2[station];
  return t;
}

inline uint32_t hit_word(int tube, int le_bx, int le_fine, int width) {
  return (uint32_t(tube & 511) << 23) | (uint32_t(le_bx & 4095) << 11) |
         (uint32_t(le_fine & 31) << 6) | uint32_t(width & 63);
}

// ---------------------------------------------------------------------------
// Board driver
// ---------------------------------------------------------------------------
enum class FrameKind { idle, training, hit, bad_header, bad_crc, other_type };

struct FrameSpec {
  FrameKind kind = FrameKind::idle;
  uint32_t word = 0;
  int header = 0;  // for bad_header, 0 or 3
};

class Rig {
 public:
  sf::Registers registers;
  sf::Tables tables;
  std::map<int64_t, sf::OutputFrame> frames;  // by output pin crossing
  int64_t rs_offset = 0;                      // offset in force for new hits
  int64_t last_resync = -1;                   // capture crossing

  Rig() : tables(default_tables()) {}

  // link frames start on the same bit grid unless shifted
  std::array<int64_t, 12> bit_offset{};

  // -------------------------------------------------------------------------
  // Link timing
  // -------------------------------------------------------------------------
  int64_t frame_end_cycle(int link, int64_t k) const {
    return (bit_offset[link] + 34 * k + 33) / 4;
  }
  // core cycle in which the frame's hit reaches the store input
  int64_t arrival_cycle(int link, int64_t k) const { return frame_end_cycle(link, k) + sf::kHitDelay; }
  int64_t first_frame_arriving(int link, int64_t cycle) const {
    int64_t k = std::max<int64_t>(0, (4 * (cycle - sf::kHitDelay) - 33 - bit_offset[link]) / 34 - 2);
    while (arrival_cycle(link, k) < cycle) ++k;
    return k;
  }

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------
  void tube(int link, int tube_number, int layer, int64_t y, int t0 = 0, bool present = true) {
    tables.tubemap[link][tube_number] = tube_entry(present, layer, y, t0);
  }

  bool frame_free(int link, int64_t k) const {
    auto found = specs_[link].find(k);
    return found == specs_[link].end() || found->second.kind == FrameKind::idle;
  }

  void frame(int link, int64_t k, FrameSpec spec) {
    if (started_) throw std::logic_error("stimulus after start");
    auto& slot = specs_[link][k];
    if (slot.kind != FrameKind::idle) throw std::logic_error("frame already used");
    slot = spec;
  }

  // every hit frame placed, with the cycle it reaches the store input
  struct SentHit {
    int link;
    uint32_t word;
    int64_t cycle;
  };
  std::vector<SentHit> sent_hits;

  // raw hit in frame k, returns its arrival cycle at the store
  int64_t raw_hit(int link, int64_t k, uint32_t word) {
    frame(link, k, {FrameKind::hit, word, 0});
    sent_hits.push_back({link, word, arrival_cycle(link, k)});
    return arrival_cycle(link, k);
  }

  // hit whose corrected slot is slot and fine part fine, in the first free
  // frame arriving at the store in or after the given core cycle
  int64_t hit(int link, int tube_number, int64_t slot, int fine, int64_t cycle, int64_t* frame_index = nullptr) {
    int t0 = int(tables.tubemap[link][tube_number] & 0x1FF);
    int64_t local = (slot - registers.link_offset[link] - rs_offset) & 4095;
    int64_t raw = ((local << 5) + fine + t0) & 0x1FFFF;
    int64_t k = first_frame_arriving(link, cycle);
    while (specs_[link].count(k) && specs_[link][k].kind != FrameKind::idle) ++k;
    if (frame_index) *frame_index = k;
    return raw_hit(link, k, hit_word(tube_number, int(raw >> 5), int(raw & 31), 7));
  }

  // the sender's tag of pin crossing x; the capture crossing is A = x, so
  // this is also the expected tag of a board that saw no good word yet
  void sector(int64_t x, uint32_t word) { sector_[x] = word; }
  int tag_of(int64_t x) const { return int(x & 255); }
  void candidate(int64_t x, int region, int curv) {
    sector(x, reference::sector_word(1, tag_of(x), region, curv));
  }
  void resync(int64_t x) {
    sector(x, reference::sector_word(2, tag_of(x), 0, 0));
    last_resync = x;
    rs_offset = (last_resync + registers.rs_delay) & 4095;
  }

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------
  void start() {
    if (started_) return;
    board_ = std::make_unique<sf::Board>(registers, tables);
    started_ = true;
  }

  sf::Board& board() {
    start();
    return *board_;
  }

  // pushes every input up to the end of pin crossing x and runs the board
  void run(int64_t x) {
    feed(x);
    for (auto& [crossing, output] : board_->run_until(x)) frames[crossing] = output;
  }

  // pushes every input up to the end of pin crossing x
  void feed(int64_t x) {
    start();
    int64_t last_cycle = 2 * x + 1;
    struct Event {
      int64_t cycle;
      int order;
      int link;
      uint64_t value;
    };
    std::vector<Event> events;
    for (int link = 0; link < 12; ++link)
      while (frame_end_cycle(link, next_frame_[link]) <= last_cycle) {
        int64_t k = next_frame_[link]++;
        events.push_back({frame_end_cycle(link, k), 1 + link, link, make_frame(link, k)});
      }
    for (int64_t c = next_sector_; c <= x; ++c) {
      auto found = sector_.find(c);
      uint32_t word = found != sector_.end() ? found->second
                                             : reference::sector_word(0, tag_of(c), 0, 0);
      events.push_back({2 * c, 0, -1, word});
    }
    next_sector_ = std::max(next_sector_, x + 1);
    std::stable_sort(events.begin(), events.end(), [](const Event& a, const Event& b) {
      return std::tie(a.cycle, a.order) < std::tie(b.cycle, b.order);
    });
    for (const Event& e : events) {
      if (e.link < 0)
        board_->sector(e.cycle / 2, uint32_t(e.value));
      else
        board_->link_frame(e.link, e.cycle, e.value);
    }
  }

  // sector words given, by pin crossing; the others are idle words
  const std::map<int64_t, uint32_t>& sector_words() const { return sector_; }

  bool has(int64_t crossing) const { return frames.count(crossing) != 0; }
  const sf::OutputFrame& at(int64_t crossing) const {
    auto found = frames.find(crossing);
    if (found == frames.end()) throw std::runtime_error("no output frame in crossing " + std::to_string(crossing));
    return found->second;
  }

 private:
  uint64_t make_frame(int link, int64_t k) {
    FrameSpec spec;
    auto found = specs_[link].find(k);
    if (found != specs_[link].end()) spec = found->second;
    int64_t first_bit = bit_offset[link] + 34 * k;
    uint32_t count = uint32_t((first_bit / 8) & 4095);
    uint32_t payload = 0;
    int header = 2;
    switch (spec.kind) {
      case FrameKind::hit:
        payload = spec.word;
        header = 1;
        hits_since_control_[link].push_back(spec.word);
        break;
      case FrameKind::idle:
      case FrameKind::training:
      case FrameKind::bad_crc:
      case FrameKind::other_type: {
        uint32_t type = spec.kind == FrameKind::training ? 1 : (spec.kind == FrameKind::other_type ? 5 : 0);
        uint16_t crc = reference::crc16_words(hits_since_control_[link]);
        if (spec.kind == FrameKind::bad_crc) crc ^= 0x0100;
        hits_since_control_[link].clear();
        payload = (type << 28) | (count << 16) | crc;
        break;
      }
      case FrameKind::bad_header:
        payload = spec.word;
        header = spec.header;
        break;
    }
    uint32_t line = scrambler_[link].scramble(payload);
    return (uint64_t(header & 3) << 32) | line;
  }

  bool started_ = false;
  std::unique_ptr<sf::Board> board_;
  std::array<std::map<int64_t, FrameSpec>, 12> specs_;
  std::array<int64_t, 12> next_frame_{};
  std::array<reference::Scrambler, 12> scrambler_;
  std::array<std::vector<uint32_t>, 12> hits_since_control_;
  std::map<int64_t, uint32_t> sector_;
  int64_t next_sector_ = 0;
};

// ---------------------------------------------------------------------------
// Hand-worked chain stimulus
// ---------------------------------------------------------------------------
constexpr int kRegion = 5;
constexpr int64_t kResync = 300;

// road of region 5: b0 = 100000, m = 0 in every station
inline void straight_roads(Rig& r) {
  for (int s = 0; s < 3; ++s) r.tables.road[s][kRegion] = reference::road_entry({100000, 0, 0, 0});
}

// hits of the first hand-worked finder window on the four links of a
// station, one layer per link; slot N + td / 32 arriving one crossing later
inline void four_hits(Rig& r, int station, int64_t window) {
  const int64_t y[4] = {100374, 100258, 100167, 100457};
  const int td[4] = {300, 200, 100, 400};
  for (int layer = 0; layer < 4; ++layer) {
    int link = 4 * station + layer;
    r.tube(link, 10 + layer, layer, y[layer], 3 * layer + 1);
    int64_t slot = (window + td[layer] / 32) & 4095;
    r.hit(link, 10 + layer, slot, td[layer] % 32, 2 * (window + td[layer] / 32 + 1));
  }
}

// segment of the model as a reference segment
inline reference::Segment segment(const sf::Segment& s) {
  reference::Segment r;
  r.position = s.position;
  r.angle = s.angle;
  r.hits = s.hits;
  r.pass = s.pass;
  return r;
}

}  // namespace rig
