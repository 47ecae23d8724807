// ============================================================================
// tb_links.hpp
// Hit-link channels and the sector-lane sender
// ============================================================================
#pragma once

#include <cstdint>
#include <deque>
#include <set>
#include <vector>

#include "sf_model.hpp"

namespace tb {

// ---------------------------------------------------------------------------
// Time base, picoseconds
// ---------------------------------------------------------------------------
constexpr int64_t kCrossingPs = 25000;
constexpr int64_t kCorePs = 12500;
constexpr int64_t kHitBitPs = 3125;     // 320 Mb/s
constexpr int64_t kSectorBitPs = 3125;  // 320 Mb/s
constexpr int kHitBitsPerCrossing = 8;
constexpr int kHitFrameBits = 34;

inline int64_t floor_div(int64_t a, int64_t b) {
  int64_t q = a / b;
  return (a % b != 0 && ((a < 0) != (b < 0))) ? q - 1 : q;
}

// ---------------------------------------------------------------------------
// Receiver timing of one hit link
// ---------------------------------------------------------------------------
// The deserializer takes 4 bits per core cycle. Link-up gives a bit whose
// start reaches the pins at time t to the first sampling edge at or after
// t + 1,600 ps, the delay of tap 64 (specification 9.4). A start exactly
// 1,600 ps before an edge is left open by that rule, so the testbench
// refuses such a phase. The delay and the bit slip only move while
// training frames arrive, so the edge offset of a link is refreshed at
// link-up and at the end of every training window.
constexpr int64_t kLinkUpDelayPs = 1600;

struct RxTiming {
  int64_t sample_phase_ps = 0;  // receiver sampling edge 0, relative to T0
  int deserializer_cycles = 0;  // core cycles from group capture to cycle0
};

// ---------------------------------------------------------------------------
// Channel with cable delay and drifting phase
// ---------------------------------------------------------------------------
struct Window {
  int64_t first_crossing;  // front-end transmit crossings
  int64_t end_crossing;    // one past the last
};

struct ChannelSettings {
  int cable_bits = 0;          // whole-bit cable delay, 0 to 32
  double phase_ps = 0.0;       // starting phase
  double drift_ps_per_window = 0.0;  // phase move inside each training window
  int drift_margin_crossings = 6;    // no move this close to a window edge
  // Phase move in the hit traffic before each window, in equal steps spread
  // over the gap that ends at the window. The gap before the first window is
  // as long as the one before the second.
  double drift_ps_per_gap = 0.0;
  int drift_gap_steps = 5;
  // With drift_gap_from set the steps fall instead from drift_gap_from to
  // drift_gap_to crossings before each window opens, both included
  int drift_gap_from = 0;
  int drift_gap_to = 0;
  // The sampling edge keeps its link-up offset and moves only by the bit
  // slips the receiver reports, placed after the run (specification 9.4)
  bool follow_slips = false;
};

// a hit that became ready while training frames were sent
struct HeldHit {
  uint32_t word;
  int64_t window_first;  // front-end crossing the window opened
};

class HitLink {
 public:
  HitLink(int link, const ChannelSettings& channel, const RxTiming& rx,
          int64_t origin_ps);

  // stimulus
  void add_hit(uint32_t word, int64_t ready_bit);
  void add_window(const Window& window);
  void corrupt_header(int64_t frame_index);

  // next pin event of this link: its time and level
  int64_t next_time_ps() const { return next_time_; }
  int next_level() const { return next_level_; }

  // Advances by one bit. Returns true with the frame and its cycle0 when the
  // bit just driven was the last bit of a frame.
  bool advance(int64_t* cycle0, uint64_t* frame34);

  int64_t sample_offset() const { return sample_offset_; }
  int64_t last_edge() const { return edge_; }
  int64_t last_bit() const { return bit_; }
  const std::vector<HeldHit>& held_hits() const { return held_; }
  double delay_ps() const { return delay_ps_; }
  int64_t frames_sent() const { return frames_sent_; }
  int64_t hits_sent() const { return hits_sent_; }
  int64_t header_errors_sent() const { return header_errors_sent_; }
  bool in_window(int64_t crossing) const;
  bool framing_error() const { return framing_error_; }
  bool on_link_up_point() const { return on_link_up_point_; }

 private:
  void compute_next();
  void retrain();
  double gap_step(int64_t crossing) const;

  int link_;
  ChannelSettings channel_;
  RxTiming rx_;
  int64_t origin_ps_;
  sf::FrontEnd front_end_;

  std::deque<std::pair<uint32_t, int64_t>> hits_;
  std::vector<Window> windows_;
  std::set<int64_t> corrupt_;

  int64_t bit_ = -1;             // bit index of the level at the pins
  int64_t next_time_ = 0;
  int next_level_ = 0;
  bool next_frame_done_ = false;
  uint64_t next_frame_ = 0;
  double delay_ps_ = 0.0;
  double next_delay_ps_ = 0.0;
  int64_t sample_offset_ = 0;
  int64_t edge_ = 0;
  int64_t window_first_ = 0;
  std::vector<HeldHit> held_;
  std::deque<uint32_t> queued_;  // words in the front-end queue
  bool training_ = false;
  bool framing_error_ = false;
  bool on_link_up_point_ = false;
  int64_t frames_sent_ = 0, hits_sent_ = 0, header_errors_sent_ = 0;
};

// ---------------------------------------------------------------------------
// Sector lanes and forwarded clock
// ---------------------------------------------------------------------------
// A word belongs to crossing X when its first bit comes at or after the
// SECTOR_DELAY point of crossing X (reset value 4 eighths, 12.5 ns) and
// before that of X + 1, and the receiver's guard band is 6.25 ns either side
// of the point (specification 12.3). The phase is counted from the start of
// crossing X and may reach past its end, up to the point of X + 1. The
// default first bit at 22 ns lies 9.5 ns after the point, outside the band.
constexpr int64_t kSectorPointPs = 12500;
constexpr int64_t kSectorGuardPs = 6250;

// Realignment bound of interface 3.3 at any clock phase, for lanes whose
// edges spread over less than 625 ps, in crossings on idle words
constexpr int64_t kSectorRealignBound = 10380;

struct SectorSettings {
  int64_t phase_ps = 22000;        // first bit of word X after the start of X
  int64_t clock_offset_ps = 1562;  // clock edge after the bit edge
  int64_t jitter_ps = 0;           // lane edges uniform in +-jitter_ps
  uint64_t jitter_seed = 0;
};

// Bit j of lane k in crossing X is driven at origin + X crossings + phase +
// j bits. Rising clock edges come every second bit, starting with bit 0.
inline int sector_lane_bit(uint32_t word, int lane, int bit) {
  return (word >> (31 - 8 * lane - bit)) & 1;
}

// Lane edge jitter
// Every bit edge of the four lanes moves by one draw, taken from a hash of
// the seed and the bit index (splitmix64) so that the sequence is the same
// on every platform and in every order of events. The forwarded clock keeps
// its nominal edges.
inline uint64_t mix64(uint64_t value) {
  value += 0x9e3779b97f4a7c15ull;
  value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ull;
  value = (value ^ (value >> 27)) * 0x94d049bb133111ebull;
  return value ^ (value >> 31);
}

inline int64_t sector_edge_jitter(const SectorSettings& sector, int64_t bit_index) {
  if (sector.jitter_ps <= 0) return 0;
  uint64_t draw = mix64(sector.jitter_seed ^ mix64(uint64_t(bit_index)));
  uint64_t span = uint64_t(2 * sector.jitter_ps + 1);
  return int64_t((draw >> 11) % span) - sector.jitter_ps;
}

}  // namespace tb
