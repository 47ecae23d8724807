// ============================================================================
// tb_main.cpp
// Top-level testbench: pins, frame decoder and model comparison
// ============================================================================
#include <algorithm>
#include <chrono>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <queue>
#include <set>
#include <string>
#include <vector>

#include "Vboulia_sf_top.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_vcd_c.h"
#endif

#include "sf_model.hpp"
#include "tb_eth.hpp"
#include "tb_links.hpp"
#include "tb_scenario.hpp"

namespace tb {

// ---------------------------------------------------------------------------
// Board-specific receiver figures
// ---------------------------------------------------------------------------
// Pin crossing 0 starts at the first bc_clk rising edge, kOriginPs.
constexpr int64_t kOriginPs = 100000;
constexpr int kOutBits = 12;
constexpr int kOutLanes = 7;

// The first bit of a frame leaves 6.25 to 22.92 ns into its crossing in
// simulation (specification 7), so frames are numbered by the crossing in
// which their first bit falls and a start outside that span is an error.
constexpr int64_t kFirstBitEarlyPs = 6250;
constexpr int64_t kFirstBitLatePs = 22920;

// A request without a reply within 40 us is sent again with its sequence
// number (interface 13.6), at most three times, and then reported as lost
constexpr int64_t kHostTimeoutPs = 40000000;
constexpr int kHostRetries = 3;

// The IDDRX2F model samples on both link_eclk edges and a core clock edge
// delivers the four samples before it. The link_eclk edges fall on the
// bc_clk edges, so sampling edge 0 is at T0, and a group is delivered in the
// core cycle that starts at the next core clock edge.
RxTiming hit_rx_timing() {
  RxTiming rx;
  rx.sample_phase_ps = 0;
  rx.deserializer_cycles = 1;
  if (const char* cycles = std::getenv("TB_DIAG_RX_CYCLES")) rx.deserializer_cycles = std::atoi(cycles);
  return rx;
}

// ---------------------------------------------------------------------------
// Decoded output frame
// ---------------------------------------------------------------------------
struct PinFrame {
  int64_t start_ps = 0;
  std::array<uint64_t, 2> bits{};
  bool clock_ok = true;
};

std::string describe(const std::array<uint64_t, 2>& bits) {
  bool crc_ok = false;
  sf::OutputFrame f = sf::OutputFrame::unpack(bits, &crc_ok);
  char text[320];
  int n = std::snprintf(text, sizeof text, "v=%d p=%d tag=%02x", f.valid, f.processed, f.tag);
  for (int s = 0; s < sf::kStations; s++)
    n += std::snprintf(text + n, sizeof text - n, " seg%d[pos=%d ang=%d hits=%d pass=%d]", s,
                       f.segment[s].position, f.segment[s].angle, f.segment[s].hits,
                       f.segment[s].pass);
  std::snprintf(text + n, sizeof text - n, " crc=%s raw=%05" PRIx64 "%016" PRIx64,
                crc_ok ? "ok" : "BAD", bits[1] & 0xfffff, bits[0]);
  return text;
}

// ---------------------------------------------------------------------------
// Bench
// ---------------------------------------------------------------------------
class Bench;
Bench* active_bench = nullptr;

class Bench {
 public:
  Bench(const Stimulus& st, const sf::Tables& tables, const std::string& trace)
      : st_(st), tables_(tables) {
    context_ = std::make_unique<VerilatedContext>();
    context_->quiet(true);
    top_ = std::make_unique<Vboulia_sf_top>(context_.get(), "top");
    int precision = context_->timeprecision();
    if (precision > -12) {
      std::fprintf(stderr, "tb: time precision coarser than 1 ps\n");
      std::exit(2);
    }
    units_per_ps_ = 1;
    for (int p = precision; p < -12; p++) units_per_ps_ *= 10;
#if VM_TRACE
    if (!trace.empty()) {
      context_->traceEverOn(true);
      trace_ = std::make_unique<VerilatedVcdC>();
      top_->trace(trace_.get(), 99);
      trace_->open(trace.c_str());
      // TB_TRACE_FROM and TB_TRACE_TO bound the dump, in pin crossings
      if (const char* from = std::getenv("TB_TRACE_FROM"))
        trace_from_ps_ = kOriginPs + std::atoll(from) * kCrossingPs;
      if (const char* to = std::getenv("TB_TRACE_TO"))
        trace_to_ps_ = kOriginPs + std::atoll(to) * kCrossingPs;
    }
#else
    (void)trace;
#endif

    if (const char* inject = std::getenv("TB_INJECT")) {
      std::string text(inject);
      size_t colon = text.find(':');
      if (colon != std::string::npos) {
        inject_kind_ = text.substr(0, colon);
        inject_crossing_ = std::atoll(text.c_str() + colon + 1);
        size_t second = text.find(':', colon + 1);
        if (second != std::string::npos) inject_bit_ = std::atoi(text.c_str() + second + 1);
      }
    }

    RxTiming rx = hit_rx_timing();
    for (int link = 0; link < sf::kLinks; link++) {
      links_.emplace_back(std::make_unique<HitLink>(link, st_.channels[link], rx, kOriginPs));
      if (links_.back()->on_link_up_point()) {
        std::printf("  tb error: link %d starts its bits exactly 1,600 ps before a sampling edge,"
                    " where the link-up rule gives either edge\n", link);
        phase_errors_++;
      }
      for (auto& h : st_.hits[link]) links_.back()->add_hit(h.first, h.second);
      for (auto& w : st_.windows) links_.back()->add_window(w);
    }
    for (auto& e : st_.header_errors) links_[e.first]->corrupt_header(e.second);

    diag_hits_ = std::getenv("TB_DIAG_HITS") != nullptr;
    if (!st_.captures.empty()) {
      sram_low_.assign(size_t(1) << 20, 0);
      sram_high_.assign(size_t(1) << 20, 0);
      sram_written_.assign(size_t(1) << 21, false);
    }
    results_.assign(st_.host.size(), HostResult());
    quiet_end_ = st_.quiet_end;
    for (size_t i = 0; i < st_.board_starts.size(); i++) {
      boards_.emplace_back(std::make_unique<sf::Board>(st_.registers, tables_));
    }
    for (const ClockGap& gap : st_.clock_gaps)
      boards_[0]->clock_loss(gap.first_crossing, int(gap.end_crossing - gap.first_crossing));
    for (const ClockGap& gap : st_.core_resets)
      boards_[0]->core_reset(gap.first_crossing, int(gap.end_crossing - gap.first_crossing));
    for (int64_t x = 0; x < st_.end_crossing; x++) {
      int board = board_of(x);
      if (board < 0) continue;
      if (st_.sector_word_sent[x]) boards_[board]->sector(x, st_.sector_words[x]);
      else boards_[board]->sector_lost(x);
    }

    // second model with the tables the host leaves written, fed like board 0,
    // and one more for each group of writes with that group left out;
    // TB_INJECT=tables:0 leaves the models' tables as loaded
    if (!st_.table_writes.empty()) {
      std::vector<std::string> groups = {""};
      for (auto& write : st_.table_writes)
        if (std::find(groups.begin(), groups.end(), write.group) == groups.end()) groups.push_back(write.group);
      for (const std::string& left_out : groups) {
        sf::Tables edited_tables = tables_;
        for (auto& write : st_.table_writes) {
          if (inject_kind_ == "tables" || (!left_out.empty() && write.group == left_out)) continue;
          if (!write_table(&edited_tables, write.address, write.word) && left_out.empty()) {
            std::printf("  tb error: no model table at address %06x\n", write.address);
            table_errors_++;
          }
        }
        edited_.emplace_back(std::make_unique<sf::Board>(st_.registers, edited_tables));
        edited_left_out_.push_back(left_out);
      }
      for (auto& edited : edited_) {
        for (const ClockGap& gap : st_.clock_gaps)
          edited->clock_loss(gap.first_crossing, int(gap.end_crossing - gap.first_crossing));
        for (const ClockGap& gap : st_.core_resets)
          edited->core_reset(gap.first_crossing, int(gap.end_crossing - gap.first_crossing));
        for (int64_t x = 0; x < st_.end_crossing; x++) {
          if (board_of(x) != 0) continue;
          if (st_.sector_word_sent[x]) edited->sector(x, st_.sector_words[x]);
          else edited->sector_lost(x);
        }
      }
    }
  }

  // road entries, bits 31:0 at the even address and 59:32 at the odd one,
  // layer heights, 12 bits signed, and r-t entries, 9 bits
  static bool write_table(sf::Tables* tables, uint32_t address, uint32_t word) {
    if (address >= kTableLayerHeight && address < kTableLayerHeight + 0x8 * sf::kStations) {
      uint32_t offset = address - kTableLayerHeight;
      tables->zq[offset / 8][offset % 8] = int16_t(uint16_t(word << 4)) >> 4;
      return true;
    }
    if (address >= kTableRt && address < kTableRt + 0x800 * sf::kStations) {
      uint32_t offset = address - kTableRt;
      tables->rt[offset / 0x800][offset % 0x800] = uint16_t(word & 0x1ff);
      return true;
    }
    if (address < kTableRoad || address >= kTableRoad + 0x200 * sf::kStations) return false;
    uint32_t offset = address - kTableRoad;
    uint64_t& entry = tables->road[offset / 0x200][(offset % 0x200) / 2];
    if (offset % 2)
      entry = (entry & 0xffffffffull) | (uint64_t(word & 0x0fffffff) << 32);
    else
      entry = (entry & ~0xffffffffull) | word;
    return true;
  }

  // ---- receiver probes ----
  // A frame extracted by a receiver: matched by its bits against the frames
  // the channel sent, its extraction time is compared with the cycle0 the
  // testbench gave the model.
  void rx_frame(const char* path, int64_t time_ps, uint64_t bits) {
    std::string text(path);
    size_t open = text.rfind('[');
    if (open == std::string::npos) return;
    int link = std::atoi(text.c_str() + open + 1);
    if (link < 0 || link >= sf::kLinks) return;
    auto& pending = sent_[link];
    for (size_t i = 0; i < pending.size(); i++) {
      if (pending[i].second != bits) continue;
      int64_t delta = time_ps - (kOriginPs + pending[i].first * kCorePs);
      auto& stats = probe_[link];
      if (stats.matched == 0 || delta < stats.low) stats.low = delta;
      if (stats.matched == 0 || delta > stats.high) stats.high = delta;
      if (stats.matched != 0 && delta != stats.last && stats.changes++ < 3)
        std::printf("  link %d: receiver frame %" PRId64 " ps after cycle0, was %" PRId64
                    " (pin crossing %" PRId64 ")\n", link, delta, stats.last,
                    floor_div(time_ps - kOriginPs, kCrossingPs));
      stats.last = delta;
      stats.matched++;
      pending.erase(pending.begin(), pending.begin() + long(i) + 1);
      return;
    }
  }

  // A hit presented to a station store, kept for the diagnostic comparison
  void store_hit(const char* path, int64_t time_ps, int chamber, uint64_t bits, int bx) {
    if (!diag_hits_) return;
    std::string text(path);
    size_t open = text.rfind('[');
    if (open == std::string::npos) return;
    int station = std::atoi(text.c_str() + open + 1);
    int64_t cycle = floor_div(time_ps - kOriginPs, kCorePs) - 1;
    rtl_hits_.push_back({cycle, station * 4 + chamber, bits});
    // d = a - s in the RTL's own numbering, against the pin-crossing one
    sf::DecodedHit hit = sf::DecodedHit::unpack(bits);
    int64_t d = sf::sign_extend(uint64_t(bx - hit.slot) & 0xfff, 12);
    rtl_d_[cycle * 64 + station * 4 + chamber] = d;
    bx_origin_[floor_div(cycle, 2) - bx]++;
  }

  // Lock changes of the hit receivers, printed in diagnostic runs and
  // counted for the report
  void rx_lock(const char* path, int64_t time_ps, int locked) {
    std::string text(path);
    size_t open = text.rfind('[');
    if (open == std::string::npos) return;
    int link = std::atoi(text.c_str() + open + 1);
    if (link < 0 || link >= sf::kLinks) return;
    int64_t crossing = floor_div(time_ps - kOriginPs, kCrossingPs);
    if (locked) {
      lock_crossing_[link] = crossing;
      lock_count_[link]++;
    } else {
      loss_count_[link]++;
    }
    if (std::getenv("TB_DIAG_LOCK"))
      std::printf("  link %d %s in crossing %" PRId64 "\n", link, locked ? "locked" : "lost lock", crossing);
  }

  // Tap moves of one receiver (TB_DIAG_TAP=link), each with the tap that
  // would put the link-up sampling edge at the eye centre of the channel
  void rx_tap(const char* path, int64_t time_ps, int tap) {
    const char* which = std::getenv("TB_DIAG_TAP");
    if (!which) return;
    std::string text(path);
    size_t open = text.rfind('[');
    if (open == std::string::npos) return;
    int link = std::atoi(text.c_str() + open + 1);
    if (link != std::atoi(which)) return;
    const HitLink& channel = *links_[link];
    double centre = channel.delay_ps() + kHitBitPs / 2.0;
    double ideal = (double(channel.sample_offset()) * kHitBitPs - centre) / 25.0;
    std::printf("  link %d tap %d in crossing %" PRId64 ", centre of the link-up edge at tap %.1f\n",
                link, tap, floor_div(time_ps - kOriginPs, kCrossingPs), ideal);
  }

  // ---- self-test ----
  // With the loopback stand-in for the board, the frames it sends come from
  // a second model fed with the same stimulus before the run.
  void prepare_loopback() {
    sf::Board board(st_.registers, tables_);
    for (const ClockGap& gap : st_.clock_gaps)
      board.clock_loss(gap.first_crossing, int(gap.end_crossing - gap.first_crossing));
    for (int64_t x = 0; x < st_.end_crossing; x++) {
      if (board_of(x) < 0) continue;
      if (st_.sector_word_sent[x]) board.sector(x, st_.sector_words[x]);
      else board.sector_lost(x);
    }
    RxTiming rx = hit_rx_timing();
    for (int link = 0; link < sf::kLinks; link++) {
      HitLink channel(link, st_.channels[link], rx, kOriginPs);
      for (auto& h : st_.hits[link]) channel.add_hit(h.first, h.second);
      for (auto& w : st_.windows) channel.add_window(w);
      for (auto& e : st_.header_errors)
        if (e.first == link) channel.corrupt_header(e.second);
      while (channel.next_time_ps() < kOriginPs + st_.end_crossing * kCrossingPs) {
        int64_t cycle0;
        uint64_t frame;
        if (channel.advance(&cycle0, &frame) && board_of(floor_div(cycle0, 2)) >= 0)
          board.link_frame(link, cycle0, frame);
      }
    }
    for (auto& entry : board.run_until(st_.end_crossing - 1))
      loopback_[entry.first] = entry.second.bits();
  }

  uint64_t loopback_frame(int64_t crossing, int half) const {
    auto found = loopback_.find(crossing);
    if (found == loopback_.end()) return 0;
    return found->second[half];
  }

  // ---- event loop ----
  void run() {
    active_bench = this;
    if (std::getenv("TB_SELFTEST")) prepare_loopback();
    init_pins();
    for (int link = 0; link < sf::kLinks; link++) schedule(links_[link]->next_time_ps(), kHit, link);
    schedule(kOriginPs, kBcRise, 0);
    schedule(sector_edge_time(0), kSectorBit, 0);
    schedule(sector_bit_time(0, 0) + st_.sector.clock_offset_ps, kSectorClock, 0);
    schedule(1000, kEth, 0);
    schedule(500, kRxc, 0);

    int64_t end_ps = kOriginPs + st_.end_crossing * kCrossingPs;
    top_->eval();
    while (true) {
      int64_t t_tb = events_.empty() ? INT64_MAX : events_.top().time;
      int64_t t_dut = INT64_MAX;
      if (top_->eventsPending()) t_dut = int64_t(top_->nextTimeSlot()) / units_per_ps_;
      int64_t t = std::min(t_tb, t_dut);
      if (t >= end_ps || t == INT64_MAX) break;
      if (t > now_ps_) now_ps_ = t;
      context_->time(uint64_t(now_ps_) * uint64_t(units_per_ps_));
      while (!events_.empty() && events_.top().time <= now_ps_) {
        Event e = events_.top();
        events_.pop();
        handle(e);
      }
      top_->eval();
#if VM_TRACE
      if (trace_ && now_ps_ >= trace_from_ps_ && now_ps_ <= trace_to_ps_) trace_->dump(context_->time());
#endif
      watch_outputs();
      if (context_->gotFinish()) break;
    }
    top_->final();
#if VM_TRACE
    if (trace_) trace_->close();
#endif
  }

  // ---- results ----
  int frame_failures() const { return frame_failures_; }

  // word read by the host step with this label, -1 when none came
  int64_t host_word(const std::string& label) const {
    for (size_t i = 0; i < st_.host.size(); i++)
      if (st_.host[i].label == label && results_[i].answered && results_[i].reply.status == kOk &&
          results_[i].reply.data.size() == 1)
        return results_[i].reply.data[0];
    return -1;
  }

  // frames equal to the model's when the pins are read shift crossings later
  uint64_t shifted_matches(int64_t shift, uint64_t* total) {
    uint64_t same = 0;
    *total = 0;
    for (const CompareRange& range : st_.compare)
      for (int64_t x = range.first; x <= range.last; x++) {
        auto m = model_frames_[range.board].find(x);
        if (m == model_frames_[range.board].end()) continue;
        (*total)++;
        auto r = frames_.find(x + shift);
        if (r != frames_.end() && r->second.bits == m->second.bits()) same++;
      }
    return same;
  }

  int check(int print_limit) {
    int failures = 0;
    failures += tell_model();
    failures += check_jitter();
    failures += place_slips();
    failures += check_held();
    std::vector<std::map<int64_t, sf::OutputFrame>> model(boards_.size());
    int64_t last = st_.end_crossing - 1;
    for (size_t b = 0; b < boards_.size(); b++) {
      if (b == 0 && st_.counters_cleared >= 0) {
        for (auto& entry : boards_[b]->run_until(st_.counters_cleared)) model[b][entry.first] = entry.second;
        at_clear_ = boards_[b]->counters();
        cleared_ = true;
      }
      for (auto& entry : boards_[b]->run_until(last)) model[b][entry.first] = entry.second;
    }

    // From tables_from on board 0 is answered by the model with the written
    // tables. The writes must change some of those frames, and so must each
    // group of them, or the comparison could not tell whether it landed.
    if (!edited_.empty()) {
      std::map<int64_t, sf::OutputFrame> written;
      for (auto& entry : edited_[0]->run_until(last))
        if (entry.first >= st_.tables_from) written[entry.first] = entry.second;
      uint64_t changed = 0;
      for (auto& entry : written) {
        auto original = model[0].find(entry.first);
        if (original != model[0].end() && original->second.bits() != entry.second.bits()) changed++;
        model[0][entry.first] = entry.second;
      }
      std::printf("  written tables: model frames from crossing %" PRId64 " on, %" PRIu64
                  " differ from the loaded tables\n", st_.tables_from, changed);
      if (changed == 0 || st_.tables_from < 0) {
        std::printf("  tb error: the written tables change no model frame\n");
        failures++;
      }
      for (size_t g = 1; g < edited_.size(); g++) {
        uint64_t differ = 0;
        for (auto& entry : edited_[g]->run_until(last)) {
          auto kept = written.find(entry.first);
          if (kept != written.end() && kept->second.bits() != entry.second.bits()) differ++;
        }
        std::printf("  written tables: %" PRIu64 " frames differ without the %s writes\n", differ,
                    edited_left_out_[g].c_str());
        if (differ == 0) {
          std::printf("  tb error: the %s writes change no model frame\n", edited_left_out_[g].c_str());
          failures++;
        }
      }
    }
    failures += table_errors_ + phase_errors_;
    model_frames_ = model;
    if (diag_hits_ && !st_.compare.empty())
      compare_hits(st_.compare.front().first - 60, st_.compare.back().last, print_limit);

    // framing of the links
    for (int link = 0; link < sf::kLinks; link++)
      if (links_[link]->framing_error()) {
        std::printf("  tb error: link %d frames not on 34-bit boundaries\n", link);
        failures++;
      }

    // output frames, bit for bit
    // A frame whose twelve bit times reach into a stopped crossing clock is
    // sent only in part, so it is excluded and listed. In a window where the
    // lanes may fall quiet a frame may be absent, but one that is sent is
    // compared.
    failures += lanes_windows();
    failures += whole_frames(print_limit);
    uint64_t compared = 0, mismatched = 0, missing = 0, clock_bad = 0, printed = 0;
    uint64_t excluded = 0, start_outside = 0, quiet = 0;
    for (const CompareRange& range : st_.compare) {
      for (int64_t x = std::max(range.first, compare_from_); x <= range.last; x++) {
        if (in_quiet_window(x) && frames_.find(x) == frames_.end()) {
          quiet++;
          continue;
        }
        auto m = model[range.board].find(x);
        if (m == model[range.board].end()) {
          std::printf("  model gave no frame for crossing %" PRId64 "\n", x);
          failures++;
          continue;
        }
        auto r = frames_.find(x);
        int64_t crossing_start = kOriginPs + x * kCrossingPs;
        int64_t span_first = r != frames_.end() ? r->second.start_ps : crossing_start + kFirstBitEarlyPs;
        int64_t span_end = r != frames_.end() ? r->second.start_ps + kCrossingPs
                                              : crossing_start + kFirstBitLatePs + kCrossingPs;
        int64_t stop = clock_stop_within(span_first, span_end);
        if (stop >= 0) {
          excluded++;
          excluded_.insert(x);
          std::printf("  crossing %" PRId64 " excluded: its frame straddles the clock stop at the"
                      " start of crossing %" PRId64 "\n", x, stop);
          continue;
        }
        compared++;
        if (r != frames_.end()) {
          int64_t offset = r->second.start_ps - (kOriginPs + x * kCrossingPs);
          if (offset < kFirstBitEarlyPs || offset > kFirstBitLatePs) {
            if (start_outside++ < 3)
              std::printf("  frame of crossing %" PRId64 " starts %" PRId64
                          " ps into it, outside 6.25 to 22.92 ns\n", x, offset);
          }
        }
        if (r == frames_.end()) {
          missing++;
          if (printed++ < unsigned(print_limit))
            std::printf("  missing frame at crossing %" PRId64 "\n    model %s\n", x,
                        describe(m->second.bits()).c_str());
          continue;
        }
        if (!r->second.clock_ok) clock_bad++;
        if (r->second.bits != m->second.bits()) {
          mismatched++;
          if (printed++ < unsigned(print_limit))
            std::printf("  mismatch at crossing %" PRId64 " (frame starts %+" PRId64
                        " ps into the crossing)\n    rtl   %s\n    model %s\n",
                        x, r->second.start_ps - (kOriginPs + x * kCrossingPs),
                        describe(r->second.bits).c_str(), describe(m->second.bits()).c_str());
        }
      }
    }

    // TB_DIAG_SHIFT=n compares the pins n crossings later as well, to show
    // whether only the latency differs; it never changes the verdict
    if (const char* shift_text = std::getenv("TB_DIAG_SHIFT")) {
      int64_t shift = std::atoll(shift_text);
      uint64_t same = 0, differ = 0, absent = 0, shown = 0;
      for (const CompareRange& range : st_.compare)
        for (int64_t x = range.first; x <= range.last; x++) {
          auto m = model[range.board].find(x);
          auto r = frames_.find(x + shift);
          if (m == model[range.board].end()) continue;
          if (r == frames_.end()) { absent++; continue; }
          if (r->second.bits == m->second.bits()) { same++; continue; }
          differ++;
          if (shown++ < unsigned(print_limit))
            std::printf("  diagnostic, pins %+" PRId64 ": crossing %" PRId64 " (%s)\n    rtl   %s\n    model %s\n",
                        shift, x, why(x).c_str(), describe(r->second.bits).c_str(), describe(m->second.bits()).c_str());
        }
      std::printf("  diagnostic, pins %+" PRId64 " crossings: %" PRIu64 " equal, %" PRIu64
                  " differ, %" PRIu64 " absent\n", shift, same, differ, absent);
    }

    // fields the specification fixes, for the model and for the pins
    uint64_t model_spec = 0, rtl_spec = 0, processed = 0, unprocessed = 0;
    for (const Expectation& e : st_.expect) {
      int board = board_for_output(e.crossing);
      if (board < 0 || excluded_.count(e.crossing)) continue;
      auto m = model[board].find(e.crossing);
      if (m != model[board].end()) {
        if (!matches(e, m->second.bits())) {
          model_spec++;
          if (printed++ < unsigned(print_limit))
            std::printf("  model differs from the specification at crossing %" PRId64
                        " (%s: v=%d p=%d tag=%02x)\n    model %s\n",
                        e.crossing, e.why.c_str(), e.valid, e.processed, e.tag,
                        describe(m->second.bits()).c_str());
        }
      }
      auto r = frames_.find(e.crossing);
      if (r != frames_.end() && !matches(e, r->second.bits)) {
        rtl_spec++;
        if (printed++ < unsigned(print_limit))
          std::printf("  rtl differs from the specification at crossing %" PRId64
                      " (%s: v=%d p=%d tag=%02x)\n    rtl   %s\n",
                      e.crossing, e.why.c_str(), e.valid, e.processed, e.tag,
                      describe(r->second.bits).c_str());
      }
      if (e.valid) (e.processed ? processed : unprocessed)++;
    }

    // coverage the case claims, from the model's counters
    uint64_t floors_missed = 0;
    for (const CounterFloor& floor : st_.floors) {
      uint64_t value = counter(floor.name);
      if (value < floor.minimum) {
        floors_missed++;
        std::printf("  coverage: model counter %s is %" PRIu64 ", below %" PRIu64 "\n",
                    floor.name.c_str(), value, floor.minimum);
      }
    }

    const sf::Counters& c = boards_[0]->counters();
    uint64_t late = c.late[0] + c.late[1] + c.late[2];
    std::printf("  frames compared %" PRIu64 ", mismatched %" PRIu64 ", missing %" PRIu64
                ", clock lane errors %" PRIu64 ", first bits %" PRId64 " to %" PRId64
                " ps into their crossings\n",
                compared, mismatched, missing, clock_bad, start_low_, start_high_);
    std::printf("  specification checks: %zu frames, model off %" PRIu64 ", rtl off %" PRIu64
                ", candidates expected processed %" PRIu64 ", unprocessed %" PRIu64 "\n",
                st_.expect.size(), model_spec, rtl_spec, processed, unprocessed);
    std::printf("  hits generated %" PRIu64 ", hit frames sent %" PRIu64
                ", model late hits %" PRIu64 ", window overflow %" PRIu64
                ", road overflow %" PRIu64 "\n",
                st_.hits_generated, hits_sent(), late,
                c.window_overflow[0] + c.window_overflow[1] + c.window_overflow[2],
                c.road_overflow[0] + c.road_overflow[1] + c.road_overflow[2]);
    std::printf("  model store: stored %" PRIu64 ", late %" PRIu64 ", early %" PRIu64
                ", slot overflow %" PRIu64 ", absent tubes %" PRIu64 "\n",
                c.stored[0] + c.stored[1] + c.stored[2], late, c.early[0] + c.early[1] + c.early[2],
                c.slot_overflow[0] + c.slot_overflow[1] + c.slot_overflow[2], absent(c));
    uint64_t processed_frames = 0, segments_found = 0, segments_passed = 0;
    for (const CompareRange& range : st_.compare)
      for (int64_t x = range.first; x <= range.last; x++) {
        auto m = model[range.board].find(x);
        if (m == model[range.board].end() || !m->second.processed) continue;
        processed_frames++;
        for (const sf::Segment& s : m->second.segment) {
          if (s.hits >= 3) segments_found++;
          if (s.pass) segments_passed++;
        }
      }
    std::printf("  model frames processed %" PRIu64 ", segments with 3 or more hits %" PRIu64
                ", passing %" PRIu64 "\n", processed_frames, segments_found, segments_passed);
    if (compared == 0) {
      std::printf("  no frame compared\n");
      failures++;
    }
    uint64_t probe_frames = 0, probe_links_moved = 0;
    for (int link = 0; link < sf::kLinks; link++) {
      probe_frames += probe_[link].matched;
      if (probe_[link].matched && probe_[link].high != probe_[link].low) probe_links_moved++;
    }
    int64_t probe_low = INT64_MAX, probe_high = INT64_MIN;
    for (int link = 0; link < sf::kLinks; link++)
      if (probe_[link].matched) {
        probe_low = std::min(probe_low, probe_[link].low);
        probe_high = std::max(probe_high, probe_[link].high);
      }
    if (probe_frames)
      std::printf("  receiver probes: %" PRIu64 " frames matched, extraction %" PRId64 " to %" PRId64
                  " ps after the predicted cycle0, %" PRIu64 " links moved\n",
                  probe_frames, probe_low, probe_high, probe_links_moved);
    if (duplicates_) std::printf("  %" PRIu64 " crossings held two frame starts\n", duplicates_);
    if (excluded) std::printf("  %" PRIu64 " crossings excluded at clock stops\n", excluded);
    failures += check_captures(print_limit);
    failures += check_replay_reads(print_limit);
    if (!quiet_windows_.empty())
      std::printf("  %zu windows of quiet lanes, %" PRIu64 " crossings without a frame in them\n",
                  quiet_windows_.size(), quiet);
    failures += check_host(print_limit);
    frame_failures_ = int(mismatched + missing + rtl_spec);
    failures += int(mismatched + missing + clock_bad + model_spec + rtl_spec + floors_missed +
                    duplicates_ + start_outside);
    return failures;
  }

 private:
  enum Kind { kHit, kBcRise, kBcFall, kSectorBit, kSectorClock, kEth, kRxc, kRxcData, kSample, kSramData };
  struct Event {
    int64_t time;
    uint64_t order;
    Kind kind;
    int64_t arg;
    bool operator>(const Event& o) const {
      return time != o.time ? time > o.time : order > o.order;
    }
  };

  void schedule(int64_t time, Kind kind, int64_t arg) {
    events_.push({time, order_++, kind, arg});
  }

  int64_t sector_bit_time(int64_t crossing, int bit) const {
    return kOriginPs + crossing * kCrossingPs + st_.sector.phase_ps + bit * kSectorBitPs;
  }

  // lane edge of bit index crossing * 8 + bit, jitter included
  int64_t sector_edge_time(int64_t index) const {
    return sector_bit_time(index / 8, int(index % 8)) + sector_edge_jitter(st_.sector, index);
  }

  bool clock_running(int64_t crossing) const {
    for (const ClockGap& gap : st_.clock_gaps)
      if (crossing >= gap.first_crossing && crossing < gap.end_crossing) return false;
    return true;
  }

  bool sector_clock_held(int64_t time_ps) const {
    int64_t crossing = crossing_of(time_ps);
    for (const ClockGap& stop : st_.sector_stops)
      if (crossing >= stop.first_crossing && crossing < stop.end_crossing) return true;
    for (const SectorGlitch& glitch : st_.sector_glitches) {
      int64_t from = sector_bit_time(glitch.crossing, glitch.first_bit) + st_.sector.clock_offset_ps;
      if (time_ps >= from && time_ps < from + glitch.bits * kSectorBitPs) return true;
    }
    return false;
  }

  int board_of(int64_t crossing) const {
    if (!clock_running(crossing)) return -1;
    int board = -1;
    for (size_t b = 0; b < st_.board_starts.size(); b++)
      if (crossing >= st_.board_starts[b]) board = int(b);
    return board;
  }

  // crossing whose start, a clock stop, lies strictly inside (first, end)
  int64_t clock_stop_within(int64_t first_ps, int64_t end_ps) const {
    for (const ClockGap& gap : st_.clock_gaps) {
      int64_t stop = kOriginPs + gap.first_crossing * kCrossingPs;
      if (stop > first_ps && stop < end_ps) return gap.first_crossing;
    }
    return -1;
  }

  static int64_t crossing_of(int64_t time_ps) { return floor_div(time_ps - kOriginPs, kCrossingPs); }

  // ---- control host ----
  struct HostResult {
    bool sent = false, answered = false;
    uint16_t seq = 0;
    int retries = 0;
    Bytes wire;
    int64_t sent_ps = 0, end_ps = 0, reply_ps = 0;
    Reply reply;
  };

  void host_tick() {
    while (!monitor_.frames.empty()) {
      Bytes wire = monitor_.frames.front();
      monitor_.frames.pop_front();
      // TB_INJECT=eth:N damages one byte of the board's frame N, counted from 0
      if (inject_kind_ == "eth" && inject_crossing_ == int64_t(board_frames_) && wire.size() > 30)
        wire[30] ^= 0x01;
      board_frames_++;
      Reply reply;
      std::string error;
      if (!decode_reply(wire, &reply, &error)) {
        if (host_errors_++ < 5)
          std::printf("  host: frame in crossing %" PRId64 " rejected: %s\n", crossing_of(now_ps_),
                      error.c_str());
        continue;
      }
      auto found = outstanding_.find(reply.seq);
      if (found == outstanding_.end()) {
        if (host_errors_++ < 5)
          std::printf("  host: reply seq %04x in crossing %" PRId64 " answers no request\n",
                      reply.seq, crossing_of(now_ps_));
        continue;
      }
      HostResult& result = results_[found->second];
      result.answered = true;
      result.reply_ps = now_ps_;
      result.reply = reply;
      outstanding_.erase(found);
    }

    for (auto it = outstanding_.begin(); it != outstanding_.end();) {
      HostResult& result = results_[it->second];
      if (now_ps_ - result.end_ps <= kHostTimeoutPs) {
        ++it;
      } else if (result.retries < kHostRetries) {
        result.retries++;
        rgmii_.queue(result.wire);
        result.end_ps = now_ps_ + int64_t(rgmii_.pending()) * 2 * RgmiiSource::kHalfPeriodPs;
        ++it;
      } else {
        it = outstanding_.erase(it);
      }
    }

    if (next_step_ >= st_.host.size()) return;
    const HostStep& step = st_.host[next_step_];
    if (!step.behind && !outstanding_.empty()) return;

    if (now_ps_ < kOriginPs + step.crossing * kCrossingPs) return;
    Request request = step.request;
    request.seq = ++host_seq_;
    Bytes wire = wire_bytes(request_frame(request));
    rgmii_.queue(wire);
    HostResult& result = results_[next_step_];
    result.wire = wire;
    result.sent = true;
    result.seq = request.seq;
    result.sent_ps = now_ps_;
    result.end_ps = now_ps_ + int64_t(rgmii_.pending()) * 2 * RgmiiSource::kHalfPeriodPs;
    outstanding_[request.seq] = next_step_;
    next_step_++;
  }

  bool accepted(const HostStep& step, const HostResult& result) const {
    if (!result.answered) return false;
    if (step.accept.empty()) return true;
    return std::find(step.accept.begin(), step.accept.end(), int(result.reply.status)) != step.accept.end();
  }

  // ---- snapshot captures ----
  struct CaptureRun {
    int64_t z0 = -1, z1 = -1, last = -1;  // pin crossings
    int64_t earliest = -1;                // first crossing a reset can have reached
    int64_t shift = 0;                    // pin crossing minus bx_count
    sf::Snapshot model;
    bool modelled = false;
    int compared = 0;  // model replay
  };

  std::vector<uint64_t> memory_words(uint32_t base, uint32_t count) const {
    std::vector<uint64_t> words;
    for (uint32_t i = 0; i < count; i++) words.push_back(sram_word((base + i) & 0x1fffff));
    return words;
  }

  static int field(uint64_t word, int high, int low) {
    return int((word >> low) & ((uint64_t(1) << (high - low + 1)) - 1));
  }

  // the crossing from first to last with this 12-bit count, -1 when none
  static int64_t crossing_with(int count, int64_t shift, int64_t first, int64_t last) {
    for (int64_t x = first; x <= last; x++)
      if (((x - shift) & 4095) == count) return x;
    return -1;
  }

  // pin crossing minus the model's bx_count, which restarts after each core
  // reset the model is given
  static int64_t model_shift(const CaptureRun& run) {
    if (run.model.words.empty()) return 0;
    return ((run.z0 - field(run.model.words[0], 27, 16)) % 4096 + 4096) % 4096;
  }

  // The model's words with its crossing counts moved to the board's
  // bx_count, which starts when the core domain leaves reset
  static std::vector<uint64_t> board_count(std::vector<uint64_t> words, int64_t shift) {
    auto move = [&](uint64_t& word, int low) {
      uint64_t count = uint64_t((int64_t((word >> low) & 4095) - shift) & 4095);
      word = (word & ~(uint64_t(4095) << low)) | (count << low);
    };
    for (size_t i = 0; i < words.size(); i++) {
      if (i == 0) { move(words[i], 16); move(words[i], 0); }
      if (i == 1) move(words[i], 16);
      if (i == 3) move(words[i], 0);
      if (i >= 8 && field(words[i], 35, 32) == sf::kCodeMarker) move(words[i], 1);
    }
    return words;
  }

  // Z0 of the header lies between the start request and its reply; the
  // model starts its own capture there and, for a capture that ends by its
  // count, runs to the end of it
  int start_capture(size_t k, const HostResult& result) {
    const Capture& capture = st_.captures[k];
    CaptureRun& run = captures_[k];
    if (!result.answered || result.reply.status != kOk) {
      std::printf("  capture at %06x: start not answered OK\n", capture.base);
      return 1;
    }
    std::vector<uint64_t> header = memory_words(capture.base, 8);
    int z0 = field(header[0], 27, 16), z1 = field(header[0], 11, 0);

    // bx_count against the pin crossings, from RS_OFFSET and the last
    // resynchronization word loaded before the request
    int64_t resync = -1;
    for (int64_t x = 0; x + sf::kCaptureC < crossing_of(result.sent_ps) && x < st_.end_crossing; x++) {
      sf::SectorWord w = sf::SectorWord::unpack(st_.sector_words[x]);
      if (st_.sector_word_sent[x] && w.type == sf::kSectorResync && w.crc_ok()) resync = x;
    }
    if (resync < 0 || !field(header[1], 15, 15)) {
      std::printf("  capture at %06x: no resynchronization before it, so its crossings cannot be placed\n",
                  capture.base);
      return 1;
    }
    run.shift = ((resync + st_.registers.rs_delay - field(header[1], 27, 16)) % 4096 + 4096) % 4096;
    run.z0 = crossing_with(z0, run.shift, crossing_of(result.sent_ps), crossing_of(result.reply_ps) + 2);
    if (run.z0 < 0 || field(header[0], 35, 28) != 0xf0) {
      std::printf("  capture at %06x: header word 0 %09" PRIx64 " has no Z0 between crossings %" PRId64
                  " and %" PRId64 " of its request\n", capture.base, header[0],
                  crossing_of(result.sent_ps), crossing_of(result.reply_ps));
      run.z0 = -1;
      return 1;
    }
    run.z1 = run.z0 + st_.registers.latency - sf::kStartOffset;
    if (((run.z1 - run.shift) & 4095) != z1) {
      std::printf("  capture at %06x: Z1 %03x, expected Z0 + L - 35 = %03" PRIx64 "\n", capture.base, z1,
                  (run.z1 - run.shift) & 4095);
      return 1;
    }
    sf::Board& board = *boards_[0];
    board.registers().capture_crossings = capture.crossings;
    if (!board.capture_start(run.z0)) {
      std::printf("  capture at %06x: the model refused a capture from crossing %" PRId64 "\n",
                  capture.base, run.z0);
      return 1;
    }
    if (capture.end == Capture::kCount && capture.reset_label.empty()) {
      run.last = run.z1 + capture.crossings - 1;
      run.model = board.capture_stop(run.last);
      run.modelled = true;
    }
    return 0;
  }

  // A reset of the core or SRAM domain during a capture or its seed tail.
  // The core reset's first crossing is placed from the pins, the SRAM
  // reset is given to the model in the last crossing it can reach, two
  // after its reply, and earliest is the first one.
  int reset_capture(size_t k, size_t step) {
    const Capture& capture = st_.captures[k];
    CaptureRun& run = captures_[k];
    if (run.z0 < 0) return 0;
    sf::Board& board = *boards_[0];
    int64_t x = -1;
    if (st_.host[step].model == HostStep::kResetHold) {
      auto placed = reset_placed_.find(step);
      if (placed != reset_placed_.end()) x = run.earliest = placed->second;
    } else if (accepted(st_.host[step], results_[step])) {
      x = crossing_of(results_[step].reply_ps) + 2;
      run.earliest = crossing_of(results_[step].end_ps);
      board.sram_reset(x);
      for (auto& edited : edited_) edited->sram_reset(x);
    }
    if (x < 0) {
      std::printf("  capture at %06x: %s not placed\n", capture.base, capture.reset_label.c_str());
      return 1;
    }
    int64_t count_last = run.z1 + capture.crossings - 1;
    if (capture.tail_reset && (x <= count_last || x > count_last + sf::kCaptureC)) {
      std::printf("  tb error: capture at %06x: %s in crossing %" PRId64 ", outside the seed tail %" PRId64
                  " to %" PRId64 "\n", capture.base, capture.reset_label.c_str(), x, count_last + 1,
                  count_last + sf::kCaptureC);
      return 1;
    }
    run.last = std::min(count_last, x);
    run.model = board.capture_stop(run.last);
    run.modelled = true;
    std::printf("  capture at %06x: %s in crossing %" PRId64 ", %" PRId64 " after Z1, count ends in %" PRId64
                "\n", capture.base, capture.reset_label.c_str(), x, x - run.z1, count_last);
    return 0;
  }

  // pin crossing of every capture word after the header
  std::vector<int64_t> word_crossings(const std::vector<uint64_t>& words, const CaptureRun& run) const {
    std::vector<int64_t> crossings(words.size(), run.z0);
    int64_t cycle = 0;
    for (size_t i = 8; i < words.size(); i++) {
      int code = field(words[i], 35, 32);
      if (code == sf::kCodeMarker) {
        int64_t now = 2 * (run.z0 - run.shift) + cycle, target = field(words[i], 12, 0);
        cycle += ((target - now) % 8192 + 8192) % 8192;
      } else if (code == sf::kCodeOutput) {
        cycle += field(words[i], 26, 22);
      } else {
        cycle += field(words[i], 4, 0);
      }
      crossings[i] = run.z0 + cycle / 2;
      if (code == sf::kCodeOutput)
        for (int j = 1; j <= 2 && i + 1 < words.size(); j++) crossings[++i] = run.z0 + cycle / 2;
    }
    return crossings;
  }

  // After a reset the memory holds the header of Z1, with words 3 and 4
  // still zero, and the model's words up to where the reset cut the
  // queue and the capture FIFO off. The words written must be exactly the
  // start of the model's, and they must reach all the model's words before
  // the earliest crossing of the reset less a full FIFO of 2048.
  int check_reset_capture(size_t k, int print_limit) {
    const Capture& capture = st_.captures[k];
    const CaptureRun& run = captures_[k];
    if (run.model.words.size() < 8) {
      std::printf("  capture at %06x: the model gave no header\n", capture.base);
      return 1;
    }
    // word 3 holds no last crossing to move
    std::vector<uint64_t> want = board_count(run.model.words, run.shift - model_shift(run));
    want[3] = run.model.words[3];
    uint64_t differ = 0;
    for (size_t i = 0; i < 8; i++) {
      uint64_t got = sram_word((capture.base + uint32_t(i)) & 0x1fffff);
      if (got == want[i]) continue;
      if (differ++ < uint64_t(print_limit))
        std::printf("  capture at %06x: header word %zu %09" PRIx64 ", model %09" PRIx64 "\n", capture.base, i,
                    got, want[i]);
    }
    size_t written = 8;
    while (written < want.size() + 16 && sram_written_[(capture.base + written) & 0x1fffff]) written++;
    size_t beyond = 0;
    for (size_t i = written; i < want.size() + 64; i++) beyond += sram_written_[(capture.base + i) & 0x1fffff];
    for (size_t i = 8; i < written; i++) {
      uint64_t got = sram_word((capture.base + uint32_t(i)) & 0x1fffff);
      uint64_t model = i < want.size() ? want[i] : 0;
      if (got == model && i < want.size()) continue;
      if (i == written - 1 && i == want.size() && got == 0) continue;  // pad word after an odd count
      if (differ++ < uint64_t(print_limit))
        std::printf("  capture at %06x: word %zu %09" PRIx64 ", model %09" PRIx64 "%s\n", capture.base, i, got,
                    model, i >= want.size() ? " beyond the model" : "");
    }
    std::vector<int64_t> crossings = word_crossings(want, run);
    size_t before = 8;
    while (before < want.size() && crossings[before] < run.earliest) before++;
    int64_t lost = int64_t(before) - int64_t(std::min(written, want.size()));
    std::printf("  capture at %06x: %zu words written after the header, model %zu, %zu before crossing %" PRId64
                ", %" PRIu64 " differ, %zu written beyond\n", capture.base, written - 8, want.size() - 8,
                before - 8, run.earliest, differ, beyond);
    int failures = 0;
    if (differ || beyond) failures++;
    if (lost > 2048) {
      std::printf("  capture at %06x: %" PRId64 " words of the crossings before the reset never written\n",
                  capture.base, lost);
      failures++;
    }
    return failures;
  }

  // the last crossing of header word 3 lies between the stop or abort
  // request and its reply, an abort ending one crossing before its own
  int end_capture(size_t k, const HostResult& result, int64_t early) {
    const Capture& capture = st_.captures[k];
    CaptureRun& run = captures_[k];
    if (run.z0 < 0) return 0;
    uint64_t word = sram_word((capture.base + 3) & 0x1fffff);
    int64_t first = crossing_of(result.sent_ps) + early, last = crossing_of(result.reply_ps) + 2;
    run.last = field(word, 35, 28) == 0xf3 ? crossing_with(field(word, 11, 0), run.shift, first, last) : -1;
    if (run.last < 0) {
      std::printf("  capture at %06x: header word 3 %09" PRIx64 " has no last crossing between %" PRId64
                  " and %" PRId64 " of its %s\n", capture.base, word, first, last,
                  capture.end == Capture::kStop ? "stop" : "abort");
      return 1;
    }
    if (capture.end == Capture::kStop) {
      run.model = boards_[0]->capture_stop(run.last);
      run.modelled = true;
    }
    return 0;
  }

  // Every capture in memory: the header, the seed words of capture
  // crossings Z0 to the last one, and the words against the model's
  // snapshot, whose replay gives the expected COMPARED
  int check_captures(int print_limit) {
    int failures = 0;
    for (size_t k = 0; k < st_.captures.size(); k++) {
      const Capture& capture = st_.captures[k];
      CaptureRun& run = captures_[k];
      std::vector<uint64_t> header = memory_words(capture.base, 8);
      bool formed = true;
      for (int w = 0; w < 8; w++)
        if (field(header[w], 35, 28) != 0xf0 + w) formed = false;
      int status = field(header[3], 16, 12);
      uint32_t count = uint32_t(field(header[4], 20, 0));
      std::printf("  capture at %06x: header %s, Z0 %03x, Z1 %03x, last %03x, status %02x, %u words,"
                  " occupancy %05x\n", capture.base, formed ? "formed" : "MALFORMED",
                  field(header[0], 27, 16), field(header[0], 11, 0), field(header[3], 11, 0), status, count,
                  field(header[2], 19, 0));
      if (!formed || run.z0 < 0 || run.last < 0) {
        std::printf("  capture at %06x: not placed, nothing more checked\n", capture.base);
        failures++;
        continue;
      }
      if (!capture.reset_label.empty()) {
        failures += check_reset_capture(k, print_limit);
        continue;
      }
      if (((run.last - run.shift) & 4095) != field(header[3], 11, 0)) {
        std::printf("  capture at %06x: last crossing %03x, expected %03" PRIx64 " (crossing %" PRId64 ")\n",
                    capture.base, field(header[3], 11, 0), (run.last - run.shift) & 4095, run.last);
        failures++;
      }
      if (status != capture.status) {
        std::printf("  capture at %06x: header word 3 status %02x, expected %02x\n", capture.base, status,
                    capture.status);
        failures++;
      }
      std::vector<uint64_t> words = memory_words(capture.base, 8 + std::min<uint32_t>(count, 1u << 20));

      // seed words by capture crossing A, against the stimulus
      if (capture.model) {
        std::set<int64_t> seeds, expected;
        int64_t cycle = 0;
        for (size_t i = 8; i < words.size(); i++) {
          int code = field(words[i], 35, 32);
          if (code == sf::kCodeMarker) {
            int64_t now = 2 * (run.z0 - run.shift) + cycle, target = field(words[i], 12, 0);
            cycle += ((target - now) % 8192 + 8192) % 8192;
            continue;
          }
          cycle += code == sf::kCodeOutput ? field(words[i], 26, 22) : field(words[i], 4, 0);
          if (code == sf::kCodeSeed) seeds.insert(run.z0 + cycle / 2 - sf::kCaptureC);
          if (code == sf::kCodeOutput) i += 2;
        }
        for (int64_t x = run.z0; x <= run.last && x < st_.end_crossing; x++) {
          sf::SectorWord w = sf::SectorWord::unpack(st_.sector_words[x]);
          if (st_.sector_word_sent[x] && !(w.type == sf::kSectorIdle && w.crc_ok())) expected.insert(x);
        }
        uint64_t missing = 0, extra = 0;
        for (int64_t x : expected) missing += seeds.count(x) ? 0 : 1;
        for (int64_t x : seeds) extra += expected.count(x) ? 0 : 1;
        std::printf("  capture at %06x: seed words of crossings A = Z0%+" PRId64 " to last%+" PRId64
                    ", %zu expected, %" PRIu64 " missing, %" PRIu64 " outside Z0 to last\n", capture.base,
                    seeds.empty() ? 0 : *seeds.begin() - run.z0, seeds.empty() ? 0 : *seeds.rbegin() - run.last,
                    expected.size(), missing, extra);
        if (missing || extra) failures++;
      }

      // every word against the model's snapshot
      if (capture.model && run.modelled) {
        std::vector<uint64_t> want = board_count(run.model.words, run.shift - model_shift(run));
        uint64_t differ = 0;
        size_t length = std::max(words.size(), want.size());
        for (size_t i = 0; i < length; i++) {
          uint64_t got = i < words.size() ? words[i] : 0, model = i < want.size() ? want[i] : 0;
          if (i >= 5 && i < 8) continue;
          if (i < words.size() && i < want.size() && got == model) continue;
          if (differ++ < uint64_t(print_limit))
            std::printf("  capture at %06x: word %zu %09" PRIx64 ", model %09" PRIx64 "%s\n", capture.base, i,
                        got, model, i >= words.size() ? " beyond the count" : i >= want.size() ? " beyond the model" : "");
        }
        std::printf("  capture at %06x: %zu words, model %zu, %" PRIu64 " differ\n", capture.base,
                    words.size(), want.size(), differ);
        if (differ) failures++;
        if (!capture.replay_label.empty() && capture.compared && !want.empty()) {
          int mismatches = -1;
          sf::Board::replay(run.model, st_.registers, tables_, &mismatches, true, &run.compared);
          std::printf("  capture at %06x: model replay compares %d, %d mismatches\n", capture.base,
                      run.compared, mismatches);
          if (mismatches != 0) failures++;
        }
      }
    }
    if (sram_contention_ || sram_bad_write_) {
      std::printf("  snapshot memory: %" PRIu64 " overlaps of board and SRAM drive, %" PRIu64
                  " writes without data\n", sram_contention_, sram_bad_write_);
      failures++;
    }
    return failures;
  }

  // ---- replay reads at the pins ----
  // A replay reads the four memory words of the header and then the memory
  // words of the capture words that header word 4 counts, each once, in
  // address order, and no other word. A replay that runs to its end reads
  // all of them, one that stops early the first part. The reads of a replay
  // are those from its start request to the next start of a capture or
  // replay, and no host memory request may fall among them.
  static bool snapshot_start(const Request& request) {
    return request.opcode == kOpWrite && request.address == kRegSnapshotCtrl && !request.data.empty() &&
           (request.data[0] == 1 || request.data[0] == 3);
  }

  int check_replay_reads(int print_limit) {
    int failures = 0;
    for (size_t k = 0; k < st_.captures.size(); k++) {
      const Capture& capture = st_.captures[k];
      if (capture.replay_label.empty()) continue;
      size_t step = st_.host.size();
      for (size_t i = 0; i < st_.host.size(); i++)
        if (st_.host[i].label == capture.replay_label) step = i;
      if (step == st_.host.size() || !results_[step].sent) {
        std::printf("  tb error: replay step \"%s\" not sent\n", capture.replay_label.c_str());
        failures++;
        continue;
      }
      int64_t from = results_[step].sent_ps, until = INT64_MAX;
      for (size_t i = step + 1; i < st_.host.size() && until == INT64_MAX; i++)
        if (results_[i].sent && snapshot_start(st_.host[i].request)) until = results_[i].sent_ps;
      for (size_t i = 0; i < st_.host.size(); i++)
        if (results_[i].sent && results_[i].sent_ps >= from && results_[i].sent_ps < until &&
            (st_.host[i].request.address >> 24) == (kMemorySpace >> 24)) {
          std::printf("  tb error: host memory request \"%s\" among the reads of the %s\n",
                      st_.host[i].label.c_str(), capture.replay_label.c_str());
          failures++;
        }

      uint32_t count = uint32_t(field(sram_word((capture.base + 4) & 0x1fffff), 20, 0));
      uint32_t first = (capture.base >> 1) & 0xfffff, words = 4 + (count + 1) / 2;
      uint64_t reads = 0, wrong = 0;
      for (const auto& read : sram_reads_) {
        if (read.first < from || read.first >= until) continue;
        uint32_t want = (first + uint32_t(reads)) & 0xfffff;
        if (reads >= words || read.second != want) {
          if (wrong++ < uint64_t(print_limit))
            std::printf("  %s: read %" PRIu64 " of memory word %05x at %" PRId64 " ps, %s\n",
                        capture.replay_label.c_str(), reads, read.second, read.first,
                        reads >= words ? "beyond the snapshot" : "out of order");
        }
        reads++;
      }
      bool short_read = capture.replay_whole && reads < words;
      std::printf("  %s: %" PRIu64 " memory reads, the header and %u capture words span %u, %" PRIu64
                  " out of order or beyond%s\n", capture.replay_label.c_str(), reads, count, words, wrong,
                  capture.replay_whole ? "" : ", a first part allowed");
      if (wrong || short_read) failures++;
    }
    return failures;
  }

  // COMPARED expected after the replay step named: the model's counts of
  // every replay up to it
  uint64_t compared_through(const std::string& label) const {
    size_t limit = st_.host.size();
    for (size_t i = 0; i < st_.host.size(); i++)
      if (st_.host[i].label == label) limit = i;
    uint64_t total = 0;
    for (size_t k = 0; k < st_.captures.size(); k++)
      for (size_t i = 0; i <= limit && i < st_.host.size(); i++)
        if (st_.host[i].label == st_.captures[k].replay_label && st_.captures[k].compared)
          total += uint64_t(captures_[k].compared);
    return total;
  }

  // ---- snapshot SRAM ----
  // Two pipelined 1M x 36 devices on the sram_clk pins: a command is taken
  // at a rising edge, its write data two edges later, and its read data is
  // driven kSramDataPs after the second edge for the board to take at the
  // next sram_clk edge after that. The pins at an edge are those of the last
  // evaluation before it. The simulation has no pad or trace delay, so the
  // pin clock leads sram_clk by the whole 3.385 ns, and kSramDataPs stands
  // for the pin clock's path to the pad (C) and the SRAM's clock to output
  // together, 4.0 + 2.0 ns of the SRAM timing budget, which puts the data
  // 2.6 ns after the sram_clk edge before the one that takes it.
  static constexpr int64_t kSramDataPs = 6000;
  struct SramCommand {
    bool valid = false, write = false;
    uint32_t address = 0;
    uint32_t bytes_n = 0xff;
  };
  struct SramPins {
    SramCommand command;
    uint64_t low = 0, high = 0;
    bool driving = false;
  };

  uint64_t sram_word(uint32_t index) const {
    if (sram_low_.empty()) return 0;
    uint32_t address = (index >> 1) & 0xfffff;
    return (index & 1) ? sram_high_[address] : sram_low_[address];
  }

  static uint64_t merge(uint64_t old, uint64_t value, uint32_t bytes_n) {
    for (int b = 0; b < 4; b++)
      if (!((bytes_n >> b) & 1)) {
        uint64_t mask = uint64_t(0x1ff) << (9 * b);
        old = (old & ~mask) | (value & mask);
      }
    return old;
  }

  SramPins sram_pins() const {
    SramPins pins;
    pins.command.valid = !top_->sram_ce_n && !top_->sram_adv;
    pins.command.write = !top_->sram_we_n;
    pins.command.address = top_->sram_addr & 0xfffff;
    pins.command.bytes_n = top_->sram_bw_n;
    uint64_t w0 = top_->sram_dq__out[0], w1 = top_->sram_dq__out[1], w2 = top_->sram_dq__out[2];
    pins.low = (w0 | (w1 << 32)) & 0xfffffffffull;
    pins.high = ((w1 >> 4) | (w2 << 28)) & 0xfffffffffull;
    pins.driving = (top_->sram_dq__en[0] | top_->sram_dq__en[1] | (top_->sram_dq__en[2] & 0xff)) != 0;
    return pins;
  }

  // The devices drive their data pins from kSramDataPs after the edge that
  // brings a read's data until kSramDataPs after the next edge, and the
  // board drives them while its enables are on. Both are checked at every
  // evaluation, which includes the start of each drive, and each overlap is
  // counted once.
  void sram_watch() {
    if (sram_low_.empty()) return;
    int clock = top_->sram_clk & 1;
    if (clock && !last_sram_clk_) sram_edge(sram_before_);
    last_sram_clk_ = clock;
    sram_before_ = sram_pins();

    while (!sram_bus_changes_.empty() && sram_bus_changes_.front().first <= now_ps_) {
      sram_bus_driven_ = sram_bus_changes_.front().second;
      sram_bus_changes_.pop_front();
    }
    bool overlap = sram_bus_driven_ && sram_before_.driving;
    if (overlap && !sram_overlap_ && sram_contention_++ < 5)
      std::printf("  snapshot memory: board and SRAM both drive the data pins at %" PRId64 " ps\n", now_ps_);
    sram_overlap_ = overlap;
  }

  void sram_edge(const SramPins& pins) {
    for (int k = 2; k > 0; k--) sram_history_[k] = sram_history_[k - 1];
    sram_history_[0] = pins.command;
    if (pins.command.valid && !pins.command.write) sram_reads_.emplace_back(now_ps_, pins.command.address);
    const SramCommand& late = sram_history_[2];
    if (late.valid && late.write) {
      if (!pins.driving) sram_bad_write_++;
      sram_low_[late.address] = merge(sram_low_[late.address], pins.low, late.bytes_n & 0xf);
      sram_high_[late.address] = merge(sram_high_[late.address], pins.high, (late.bytes_n >> 4) & 0xf);
      if ((late.bytes_n & 0xf) != 0xf) sram_written_[2 * late.address] = true;
      if ((late.bytes_n >> 4) != 0xf) sram_written_[2 * late.address + 1] = true;
    }
    bool read = late.valid && !late.write;
    sram_out_low_ = read ? sram_low_[late.address] : 0x123456789ull;
    sram_out_high_ = read ? sram_high_[late.address] : 0x987654321ull;
    sram_bus_changes_.emplace_back(now_ps_ + kSramDataPs, read);
    schedule(now_ps_ + kSramDataPs, kSramData, 0);
  }

  void sram_drive() {
    top_->sram_dq[0] = uint32_t(sram_out_low_);
    top_->sram_dq[1] = uint32_t(sram_out_low_ >> 32) | uint32_t(sram_out_high_ << 4);
    top_->sram_dq[2] = uint32_t(sram_out_high_ >> 28) & 0xff;
  }

  // The model is told of run-state changes at the crossing after the
  // request left the host. Each case keeps candidates away from these
  // crossings by more than the bridge delay, so an error of a few crossings
  // cannot change a frame. A core reset is placed from the pins instead
  // (see place_reset).
  int tell_model() {
    int failures = 0;
    sf::Board& board = *boards_[0];
    sf::Registers registers = st_.registers;
    captures_.assign(st_.captures.size(), CaptureRun());
    failures += place_reset();
    for (size_t i = 0; i < st_.host.size(); i++) {
      const HostStep& step = st_.host[i];
      const HostResult& result = results_[i];
      int aborted = -1;
      for (size_t k = 0; k < st_.captures.size(); k++) {
        const Capture& capture = st_.captures[k];
        if (capture.start_label == step.label) failures += start_capture(k, result);
        if (!capture.reset_label.empty() && capture.reset_label == step.label) failures += reset_capture(k, i);
        if (capture.end_label == step.label && capture.end == Capture::kStop)
          failures += end_capture(k, result, 0);
        if (capture.end_label == step.label && capture.end == Capture::kAbort) aborted = int(k);
      }
      if (step.model == HostStep::kNoModel || step.model == HostStep::kResetHold ||
          step.model == HostStep::kResetRelease || step.model == HostStep::kSramReset)
        continue;
      if (!accepted(step, result)) {
        std::printf("  host: %s not answered as expected, the model cannot follow it\n", step.label.c_str());
        failures++;
        continue;
      }
      int64_t x = crossing_of(result.end_ps) + 1;
      bool ok = true;
      // RUN = 0 aborts a capture in the crossing after its last one
      if (aborted >= 0) {
        failures += end_capture(size_t(aborted), result, -1);
        if (captures_[size_t(aborted)].last >= 0) x = captures_[size_t(aborted)].last + 1;
      }
      switch (step.model) {
        case HostStep::kRunStop:
          ok = board.host_run(x, false);
          if (aborted >= 0 && captures_[size_t(aborted)].last >= 0) {
            captures_[size_t(aborted)].model = board.capture_stop(x);
            captures_[size_t(aborted)].modelled = true;
          }
          for (auto& edited : edited_)
            if (edited->host_run(x, false) != ok) ok = false;
          // the reply comes once the drain of L crossings has ended;
          // TB_INJECT=drain:0 takes it as L crossings earlier
          if (crossing_of(result.reply_ps) - (inject_kind_ == "drain" ? registers.latency : 0) <
              x + registers.latency) {
            std::printf("  host: %s answered in crossing %" PRId64 ", before the drain from %" PRId64
                        " ended\n", step.label.c_str(), crossing_of(result.reply_ps), x);
            failures++;
          }
          break;
        case HostStep::kRunStart:
          ok = board.host_run(x, true);
          for (auto& edited : edited_)
            if (edited->host_run(x, true) != ok) ok = false;
          if (quiet_end_ > 0 && x + registers.window_offset + 8 >= quiet_end_) {
            std::printf("  tb error: running again from crossing %" PRId64 ", too late for the quiet"
                        " crossings that end at %" PRId64 "\n", x + 1, quiet_end_);
            failures++;
          }
          break;
        case HostStep::kConfigureWrite: {
          uint32_t address = step.request.address;
          uint32_t value = step.request.data.empty() ? 0 : step.request.data[0];
          if (address == kRegLatency) registers.latency = int(value);
          if (address == kRegLatency + 1) registers.window_offset = int(value);
          if (address == kRegLatency + 2) registers.close = int(value);
          if (address == kRegTrainStart) registers.train_start = int(value);
          if (address == kRegTrainLen) registers.train_len = int(value);
          ok = board.host_write(x, registers);
          for (auto& edited : edited_)
            if (edited->host_write(x, registers) != ok) ok = false;
          break;
        }
        default:
          break;
      }
      if (!ok) {
        std::printf("  tb error: the model refused %s in crossing %" PRId64 "\n", step.label.c_str(), x);
        failures++;
      }
    }
    failures += place_realignment();
    failures += place_glitches();
    failures += place_power_up_alignment();
    return failures;
  }

  // The sector link aligns again after a stop of its forwarded clock at a
  // crossing the specification does not fix. It is placed from the pins:
  // every crossing from the return of the clock to the realignment is
  // answered as a word with a CRC error, and the first idle frame after
  // them answers the first word presented again. The words up to the limit
  // must be good idle words, so that both kinds of frame tell them apart.
  int place_realignment() {
    int failures = 0;
    int latency = st_.registers.latency;
    for (const ClockGap& stop : st_.sector_stops) {
      int64_t back = stop.end_crossing;
      int64_t limit = std::min(back + st_.align_limit, st_.end_crossing);
      bool idle_only = true;
      for (int64_t x = back; x < limit; x++) {
        sf::SectorWord w = sf::SectorWord::unpack(st_.sector_words[x]);
        if (!st_.sector_word_sent[x] || w.type != sf::kSectorIdle || !w.crc_ok()) idle_only = false;
      }
      if (!idle_only) {
        std::printf("  tb error: the words after the sector clock stop at %" PRId64
                    " are not all good idle words\n", stop.first_crossing);
        failures++;
        continue;
      }
      int64_t aligned = -1;
      for (int64_t x = back; x < limit && aligned < 0; x++) {
        auto r = frames_.find(x + latency);
        if (r == frames_.end()) break;
        bool crc_ok = false;
        if (!sf::OutputFrame::unpack(r->second.bits, &crc_ok).valid) aligned = x;
      }
      if (aligned < 0) {
        std::printf("  sector link not aligned again within %" PRId64 " crossings of the clock"
                    " returning in crossing %" PRId64 "\n", st_.align_limit, back);
        failures++;
        continue;
      }
      std::printf("  sector clock stopped in crossings %" PRId64 " to %" PRId64
                  ", link aligned again from crossing %" PRId64 ", %" PRId64 " after the return\n",
                  stop.first_crossing, back - 1, aligned, aligned - back);
      for (int64_t x = back; x < aligned; x++) {
        boards_[0]->sector_lost(x);
        for (auto& edited : edited_) edited->sector_lost(x);
      }
    }
    return failures;
  }

  // The lane edges must reach both ends of the jitter span, or the jitter
  // did not reach the pins
  int check_jitter() {
    if (st_.sector.jitter_ps <= 0) return 0;
    std::printf("  sector lanes: %" PRIu64 " bit edges moved by %" PRId64 " to %+" PRId64
                " ps, forwarded clock %" PRId64 " ps after the nominal edges\n",
                jitter_edges_, jitter_low_, jitter_high_, st_.sector.clock_offset_ps);
    if (jitter_low_ != -st_.sector.jitter_ps || jitter_high_ != st_.sector.jitter_ps) {
      std::printf("  tb error: the lane jitter does not span +-%" PRId64 " ps\n", st_.sector.jitter_ps);
      return 1;
    }
    return 0;
  }

  // From power-up the sector link aligns on idle words at a crossing the
  // specification does not fix, and the core leaves its power-on reset at
  // a crossing set by the clock start. Both are placed from the pins. The
  // first unaligned answer, tag 0, answers the first crossing out of reset,
  // which the model takes as the end of a core reset from crossing 0; the
  // frames before it are not compared. The words are then answered as
  // those of an unaligned link up to the first idle frame, which answers
  // the first word of the aligned link. The bound is counted from the core
  // release, which the power-on reset of the sector domain follows.
  int place_power_up_alignment() {
    if (st_.power_up_align_limit <= 0) return 0;
    int latency = st_.registers.latency;
    int64_t traffic = std::min(st_.power_up_traffic, st_.end_crossing);
    for (int64_t x = 0; x < traffic; x++) {
      sf::SectorWord w = sf::SectorWord::unpack(st_.sector_words[x]);
      if (!st_.sector_word_sent[x] || w.type != sf::kSectorIdle || !w.crc_ok()) {
        std::printf("  tb error: the word of crossing %" PRId64 " before traffic is not a good idle word\n", x);
        return 1;
      }
    }

    // first frame, first unaligned answer, first idle frame after it
    int64_t first_frame = -1, released = -1, aligned = -1;
    int first_tag = -1;
    for (auto& entry : frames_) {
      int64_t x = entry.first - latency;
      if (first_frame < 0) first_frame = entry.first;
      if (x >= traffic || (released >= 0 && x - released > st_.power_up_align_limit)) break;
      bool crc_ok = false;
      sf::OutputFrame f = sf::OutputFrame::unpack(entry.second.bits, &crc_ok);
      if (released < 0) {
        if (crc_ok && f.valid && !f.processed) {
          released = x;
          first_tag = f.tag;
        }
        continue;
      }
      if (!f.valid) {
        aligned = x;
        break;
      }
    }
    if (released < 0 || first_tag != 0) {
      std::printf("  no unaligned answer with tag 0 after power-up (first frame in crossing %" PRId64
                  "), so the core release cannot be placed\n", first_frame);
      return 1;
    }
    if (released + st_.power_up_align_limit > traffic) {
      std::printf("  tb error: traffic from crossing %" PRId64 " comes before the alignment bound ends,"
                  " %" PRId64 " crossings after the core release in crossing %" PRId64 "\n",
                  traffic, st_.power_up_align_limit, released);
      return 1;
    }
    boards_[0]->core_reset(0, int(released));
    for (auto& edited : edited_) edited->core_reset(0, int(released));
    compare_from_ = released + latency;
    int64_t lost_end = aligned < 0 ? st_.end_crossing : aligned;
    for (int64_t x = released; x < lost_end; x++) {
      boards_[0]->sector_lost(x);
      for (auto& edited : edited_) edited->sector_lost(x);
    }
    if (aligned < 0) {
      std::printf("  sector link not aligned within %" PRId64 " crossings of the core release: first"
                  " frame in crossing %" PRId64 ", unaligned answers from the word of crossing %" PRId64
                  ", the model is told that the link never aligns\n", st_.power_up_align_limit,
                  first_frame, released);
      return 1;
    }
    std::printf("  sector link aligned from power-up: first frame in crossing %" PRId64
                ", unaligned answers from the word of crossing %" PRId64 ", aligned from crossing %" PRId64
                ", %" PRId64 " crossings after the core release (bound %" PRId64 ")\n",
                first_frame, released, aligned, aligned - released, st_.power_up_align_limit);
    return 0;
  }

  // A stop of sector_clk shorter than a crossing slips the word cut, and the
  // first word to fail its CRC and the realignment fall at crossings the
  // specification does not fix. Both are placed from the pins: the first
  // unprocessed frame after the stop answers the first word with a CRC
  // error, and the first idle frame after it the first word presented
  // again. The model is given CRC errors in between, so that its rule
  // decides which of them are counted as CRC errors and which as crossings
  // of an unaligned link.
  int place_glitches() {
    int failures = 0;
    int latency = st_.registers.latency;
    for (const SectorGlitch& glitch : st_.sector_glitches) {
      int64_t from = glitch.crossing - 2;
      int64_t limit = std::min(glitch.crossing + st_.align_limit, st_.end_crossing);
      bool idle_only = true;
      for (int64_t x = from; x < limit; x++) {
        sf::SectorWord w = sf::SectorWord::unpack(st_.sector_words[x]);
        if (!st_.sector_word_sent[x] || w.type != sf::kSectorIdle || !w.crc_ok()) idle_only = false;
      }
      if (!idle_only) {
        std::printf("  tb error: the words around the short sector clock stop at %" PRId64
                    " are not all good idle words\n", glitch.crossing);
        failures++;
        continue;
      }
      int64_t first = -1, aligned = -1;
      for (int64_t x = from; x < limit; x++) {
        auto r = frames_.find(x + latency);
        if (r == frames_.end()) break;
        bool crc_ok = false;
        bool valid = sf::OutputFrame::unpack(r->second.bits, &crc_ok).valid;
        if (first < 0 && valid) first = x;
        if (first >= 0 && !valid) {
          aligned = x;
          break;
        }
      }
      if (first < 0 || first > glitch.crossing + 1) {
        std::printf("  no CRC error answered within a crossing of the short sector clock stop in"
                    " crossing %" PRId64 "\n", glitch.crossing);
        failures++;
        continue;
      }
      if (aligned < 0) {
        std::printf("  sector link not aligned again within %" PRId64 " crossings of the short clock"
                    " stop in crossing %" PRId64 "\n", st_.align_limit, glitch.crossing);
        failures++;
        continue;
      }
      std::printf("  sector clock held low for %d bits in crossing %" PRId64 ", words failed from crossing %"
                  PRId64 ", link aligned again from crossing %" PRId64 "\n", glitch.bits, glitch.crossing,
                  first, aligned);
      for (int64_t x = first; x < aligned; x++) {
        boards_[0]->sector(x, st_.sector_words[x] ^ 1u);
        for (auto& edited : edited_) edited->sector(x, st_.sector_words[x] ^ 1u);
      }
      boards_[0]->sector_aligned(aligned);
      for (auto& edited : edited_) edited->sector_aligned(aligned);
    }
    return failures;
  }

  // A core reset through RESET_CTRL crosses into the core domain at a
  // crossing the host cannot know. It is placed from the pins: the first
  // frame built in reset is idle with every field zero, so the reset began
  // 3 crossings before it, and the first frame with a non-zero tag after it
  // answers the second crossing out of reset (the first answers with the
  // restarted expected tag, 0). Each must lie between the end of its
  // request and two crossings after the end of its reply, the release
  // passing two synchronizer flops.
  int place_reset() {
    std::vector<size_t> holds, releases;
    for (size_t i = 0; i < st_.host.size(); i++) {
      if (st_.host[i].model == HostStep::kResetHold) holds.push_back(i);
      if (st_.host[i].model == HostStep::kResetRelease) releases.push_back(i);
    }
    if (holds.size() != releases.size()) {
      std::printf("  tb error: %zu core resets held and %zu released\n", holds.size(), releases.size());
      return 1;
    }
    int failures = 0;
    for (size_t r = 0; r < holds.size(); r++) failures += place_one_reset(holds[r], releases[r]);
    return failures;
  }

  int place_one_reset(size_t hold, size_t release) {
    if (!accepted(st_.host[hold], results_[hold]) || !accepted(st_.host[release], results_[release])) {
      std::printf("  host: the core reset or its release was not answered OK, nothing to place\n");
      return 1;
    }
    const std::array<uint64_t, 2> zero = sf::OutputFrame().bits();
    int64_t hold_sent = crossing_of(results_[hold].end_ps);
    int64_t release_sent = crossing_of(results_[release].end_ps);
    int64_t hold_reply = crossing_of(results_[hold].reply_ps);
    int64_t release_reply = crossing_of(results_[release].reply_ps);
    int64_t first_zero = -1, first_tag = -1;
    for (auto& entry : frames_) {
      if (entry.first < hold_sent + 3) continue;
      if (first_zero < 0) {
        if (entry.second.bits == zero) first_zero = entry.first;
        continue;
      }
      bool crc_ok = false;
      sf::OutputFrame f = sf::OutputFrame::unpack(entry.second.bits, &crc_ok);
      if (entry.first > release_sent && f.tag != 0) {
        first_tag = entry.first;
        break;
      }
    }
    int latency = st_.registers.latency;
    int64_t start = first_zero - 3, end = first_tag - latency - 1;
    std::printf("  core reset placed from the pins: crossings %" PRId64 " to %" PRId64
                ", requests ended in %" PRId64 " and %" PRId64 ", replies in %" PRId64 " and %" PRId64
                "\n", start, end - 1, hold_sent, release_sent, hold_reply, release_reply);
    if (first_zero < 0 || first_tag < 0 || start < hold_sent || start > hold_reply + 2 ||
        end < release_sent || end > release_reply + 2) {
      std::printf("  core reset not between its requests and their replies\n");
      return 1;
    }
    // The rule holds when the word of the first crossing out of reset is a
    // good idle word whose tag is not 0xff. A candidate there would make its
    // frame the first with a tag, and tag 0xff would give the next frame
    // tag 0, each moving the placement by one. Every crossing the placement
    // could be off by is checked.
    for (int64_t x = end - 1; x <= end + 1; x++) {
      sf::SectorWord w = sf::SectorWord::unpack(st_.sector_words[x]);
      if (!st_.sector_word_sent[x] || w.type != sf::kSectorIdle || !w.crc_ok() || w.tag == 0xff) {
        std::printf("  tb error: the word of crossing %" PRId64 " next to the release is not a good"
                    " idle word with a tag below 0xff, so the release cannot be placed\n", x);
        return 1;
      }
    }
    counted_from_ = end;
    reset_placed_[hold] = start;
    boards_[0]->core_reset(start, int(end - start));
    for (auto& edited : edited_) edited->core_reset(start, int(end - start));
    return 0;
  }

  // Frames of links that follow the receiver's slips reach the model only
  // now. Each link keeps its link-up sampling edge, and every bit slip moves
  // it one bit in the direction of that link's drift from the end of the
  // window in which BIT_SLIPS counted it (specification 9.4). The reads
  // only say in which window a slip fell, so a slip the receiver makes the
  // wrong way or in the wrong window still fails the frame comparison.
  // TB_INJECT=slips:0 takes every link as never slipping.
  int place_slips() {
    if (st_.slip_reads.empty() && deferred_.empty()) return 0;
    int failures = 0;
    std::vector<std::pair<int64_t, std::vector<uint32_t>>> reads;
    for (const SlipRead& read : st_.slip_reads) {
      size_t step = st_.host.size();
      for (size_t i = 0; i < st_.host.size(); i++)
        if (st_.host[i].label == read.label) step = i;
      const HostResult* result = step < st_.host.size() ? &results_[step] : nullptr;
      if (!result || !result->answered || result->reply.status != kOk ||
          result->reply.data.size() != size_t(sf::kLinks)) {
        std::printf("  slips: %s gave no %d words, the slips cannot be placed\n", read.label.c_str(),
                    sf::kLinks);
        failures++;
        continue;
      }
      // between the end of its window at the pins and the next window
      int64_t sent = crossing_of(result->sent_ps), answered = crossing_of(result->reply_ps);
      int64_t next = INT64_MAX;
      for (const Window& w : st_.windows)
        if (w.first_crossing > read.window_end && w.first_crossing < next) next = w.first_crossing;
      int64_t first = INT64_MAX;
      for (const Window& w : st_.windows) first = std::min(first, w.first_crossing);
      if ((read.window_end >= 0 && sent < read.window_end + 8) || answered >= next ||
          (read.window_end < 0 && answered >= first)) {
        std::printf("  slips: %s answered in crossings %" PRId64 " to %" PRId64
                    ", not between its window and the next\n", read.label.c_str(), sent, answered);
        failures++;
        continue;
      }
      reads.push_back({read.window_end, result->reply.data});
    }
    std::sort(reads.begin(), reads.end(),
              [](const auto& a, const auto& c) { return a.first < c.first; });

    // slips per link at the end of each window
    bool ignore = inject_kind_ == "slips";
    std::array<std::vector<std::pair<int64_t, int64_t>>, sf::kLinks> moves;
    std::array<uint64_t, sf::kLinks> slips{};
    for (size_t r = 1; r < reads.size(); r++)
      for (int link = 0; link < sf::kLinks; link++) {
        int64_t count = int64_t(reads[r].second[link] - reads[r - 1].second[link]);
        if (count == 0) continue;
        slips[link] += uint64_t(count);
        double drift = st_.channels[link].drift_ps_per_window + st_.channels[link].drift_ps_per_gap;
        int64_t step = drift > 0 ? count : drift < 0 ? -count : 0;
        if (step == 0) {
          std::printf("  slips: link %d slipped %" PRId64 " times without drift\n", link, count);
          failures++;
        }
        if (!ignore) moves[link].push_back({reads[r].first * kHitBitsPerCrossing, step});
      }
    if (reads.empty() || reads.front().first >= 0) {
      std::printf("  slips: no read before the first window\n");
      failures++;
    }
    std::printf("  slips: BIT_SLIPS in the windows, link 0 to 11:");
    for (int link = 0; link < sf::kLinks; link++) std::printf(" %" PRIu64, slips[link]);
    std::printf("\n");
    for (int link = 0; link < sf::kLinks; link++) {
      const ChannelSettings& channel = st_.channels[link];
      if (channel.drift_ps_per_window == 0.0 && channel.drift_ps_per_gap == 0.0) continue;
      if (slips[link] < st_.min_slips) {
        std::printf("  coverage: link %d made %" PRIu64 " slips in the windows, below %" PRIu64 "\n",
                    link, slips[link], st_.min_slips);
        failures++;
      }
      if (slips[link] > st_.max_slips) {
        std::printf("  slips: link %d made %" PRIu64 " slips in the windows, above %" PRIu64 "\n",
                    link, slips[link], st_.max_slips);
        failures++;
      }
    }
    for (int link = 0; link < sf::kLinks; link++) {
      if (moves[link].empty()) continue;
      std::printf("  slips: link %d moved", link);
      for (const auto& move : moves[link])
        std::printf(" %+" PRId64 " bit after crossing %" PRId64, move.second, move.first / kHitBitsPerCrossing);
      std::printf("\n");
    }

    // a frame the moves would put at or before its predecessor is not given
    RxTiming rx = hit_rx_timing();
    std::array<int64_t, sf::kLinks> last_cycle;
    last_cycle.fill(INT64_MIN);
    uint64_t disordered = 0;
    for (const DeferredFrame& f : deferred_) {
      int64_t edge = f.edge;
      for (const auto& move : moves[f.link])
        if (f.bit >= move.first) edge += move.second;
      int64_t cycle0 = floor_div(edge, 4) + rx.deserializer_cycles;
      if (cycle0 <= last_cycle[f.link]) {
        if (disordered++ < 3)
          std::printf("  slips: link %d frame ending in bit %" PRId64 " would precede its"
                      " predecessor\n", f.link, f.bit);
        continue;
      }
      last_cycle[f.link] = cycle0;
      int board = board_of(floor_div(cycle0, 2));
      if (board >= 0) boards_[board]->link_frame(f.link, cycle0, f.frame);
      if (board == 0)
        for (auto& edited : edited_) edited->link_frame(f.link, cycle0, f.frame);
    }
    if (disordered) failures++;
    return failures;
  }

  // DR-1: a hit may wait behind training frames only when its slot had
  // closed before the window opened, CLOSE crossings after its leading
  // edge at the latest, so the window makes no hit late. The leading edge
  // comes from the hit word's count and the resynchronization of the
  // stimulus.
  int check_held() {
    if (!st_.check_held) return 0;
    uint64_t held = 0, on_time = 0, shown = 0;
    std::vector<int64_t> resyncs;
    for (int64_t x = 0; x < st_.end_crossing; x++)
      if ((st_.sector_words[x] >> 30) == 2) resyncs.push_back(x);
    for (int link = 0; link < sf::kLinks; link++)
      for (const HeldHit& h : links_[link]->held_hits()) {
        held++;
        int64_t offset = -1;
        for (int64_t x : resyncs)
          if (x <= h.window_first) offset = x + st_.registers.rs_delay;
        int le_bx = int((h.word >> 11) & 0xfff);
        int64_t back = ((h.window_first - offset - le_bx) % 4096 + 4096) % 4096;
        int64_t leading = h.window_first - back;
        int64_t t0 = int64_t(tables_.tubemap[link][h.word >> 23] & 0x1ff);
        int64_t slot = floor_div(leading * 32 + int64_t((h.word >> 6) & 31) - t0, 32);
        if (offset >= 0 && slot + st_.registers.close <= h.window_first) continue;
        on_time++;
        if (shown++ < 3)
          std::printf("  link %d: hit of slot %" PRId64 " held by the window opening in crossing %" PRId64
                      "\n", link, slot, h.window_first);
      }
    std::printf("  training windows held %" PRIu64 " hits, %" PRIu64 " of them with an open slot\n",
                held, on_time);
    return on_time ? 1 : 0;
  }

  // Crossings in which the lanes may be quiet, from the host's requests. An
  // output reset opens a window with its request and the next release
  // closes it a few crossings after its reply, once the lanes have locked
  // again. Each reset must leave at least one crossing without a frame, and
  // a new OUTPUT_DELAY at most three (specification 12.3).
  static constexpr int64_t kRelockCrossings = 6;
  static constexpr int64_t kRealignGap = 3;

  int lanes_windows() {
    int failures = 0;
    quiet_windows_.clear();
    for (size_t i = 0; i < st_.host.size(); i++) {
      const HostStep& step = st_.host[i];
      if (step.lanes == HostStep::kLanesKept || step.lanes == HostStep::kLanesStart) continue;
      size_t last = i;
      if (step.lanes == HostStep::kLanesStop) {
        last = st_.host.size();
        for (size_t k = i + 1; k < st_.host.size() && last == st_.host.size(); k++)
          if (st_.host[k].lanes == HostStep::kLanesStart) last = k;
      }
      if (last == st_.host.size() || !results_[i].sent || !results_[last].answered) {
        std::printf("  host: %s has no answered end, the quiet lanes cannot be placed\n",
                    step.label.c_str());
        failures++;
        continue;
      }
      int64_t first = crossing_of(results_[i].sent_ps);
      int64_t end = crossing_of(results_[last].reply_ps) + kRelockCrossings;
      quiet_windows_.push_back({first, end});
      int64_t absent = 0;
      for (int64_t x = first; x <= end; x++)
        if (!frames_.count(x)) absent++;
      std::printf("  lanes around %s: crossings %" PRId64 " to %" PRId64 ", %" PRId64
                  " without a frame\n", step.label.c_str(), first, end, absent);
      if (step.lanes == HostStep::kLanesStop && absent == 0) {
        std::printf("  the lanes never fell quiet in that output reset\n");
        failures++;
      }
      if (step.lanes == HostStep::kLanesRealign && absent > kRealignGap) {
        std::printf("  more than %" PRId64 " crossings without a frame\n", kRealignGap);
        failures++;
      }
    }
    return failures;
  }

  bool in_quiet_window(int64_t crossing) const {
    for (const auto& window : quiet_windows_)
      if (crossing >= window.first && crossing <= window.second) return true;
    return false;
  }

  // Every frame on the lanes is whole: the clock pattern and a good CRC-8
  // (interface 4), in every crossing of the run and not only in the
  // compared ranges. A frame cut by a stop of the crossing clock is left out.
  int whole_frames(int print_limit) {
    uint64_t cut = 0;
    for (const auto& entry : frames_) {
      const PinFrame& frame = entry.second;
      if (clock_stop_within(frame.start_ps, frame.start_ps + kCrossingPs) >= 0) continue;
      bool crc_ok = false;
      sf::OutputFrame::unpack(frame.bits, &crc_ok);
      if (frame.clock_ok && crc_ok) continue;
      if (cut++ < uint64_t(print_limit))
        std::printf("  frame of crossing %" PRId64 " not whole: clock lane %s\n    rtl   %s\n",
                    entry.first, frame.clock_ok ? "right" : "wrong", describe(frame.bits).c_str());
    }
    std::printf("  frames on the lanes %zu, not whole %" PRIu64 "\n", frames_.size(), cut);
    return cut ? 1 : 0;
  }

  // REFUSED counts the requests of the register space answered RUNNING,
  // DRAINING, BAD_ADDRESS, BAD_VALUE, READ_ONLY or BUSY. It counts from the
  // last COUNTER_CLEAR or core reset among the requests before this one.
  uint64_t refused_before(size_t step_index) const {
    uint64_t count = 0;
    for (size_t i = 0; i < step_index; i++) {
      const HostStep& step = st_.host[i];
      const HostResult& result = results_[i];
      if (!result.answered) continue;
      const Request& request = step.request;
      bool write = request.opcode == kOpWrite || request.opcode == kOpBlockWrite;
      uint32_t first_word = request.data.empty() ? 0 : request.data[0];
      int status = result.reply.status;
      if (status == kOk && write && request.address == 0x000005 && (first_word & 1)) count = 0;
      if (status == kOk && write && request.address == kRegResetCtrl && (first_word & 1)) count = 0;
      bool counted = status == kRunning || status == kDraining || status == kBadAddress ||
                     status == kBadValue || status == kReadOnly || status == kBusy;
      if (counted && (request.address >> 24) == 0) count++;
    }
    return count;
  }

  int check_host(int print_limit) {
    int failures = 0;
    for (size_t i = 0; i < st_.host.size(); i++) {
      const HostStep& step = st_.host[i];
      const HostResult& result = results_[i];
      std::string text;
      bool ok = true;
      char line[400];
      if (!result.sent) {
        std::snprintf(line, sizeof line, "never sent");
        ok = false;
      } else if (!result.answered) {
        std::snprintf(line, sizeof line, "sent in crossing %" PRId64 ", no reply", crossing_of(result.sent_ps));
        ok = false;
      } else {
        const Reply& reply = result.reply;
        int n = std::snprintf(line, sizeof line, "seq %u, crossings %" PRId64 " to %" PRId64 ", %s",
                              result.seq, crossing_of(result.sent_ps), crossing_of(result.reply_ps),
                              status_name(reply.status));
        for (size_t w = 0; w < reply.data.size() && w < 4; w++)
          n += std::snprintf(line + n, sizeof line - n, " %08x", reply.data[w]);
        if (result.retries)
          n += std::snprintf(line + n, sizeof line - n, ", after %d retransmissions", result.retries);
        if (reply.opcode != step.request.opcode || reply.address != step.request.address) {
          n += std::snprintf(line + n, sizeof line - n, ", echo of opcode or address wrong");
          ok = false;
        }
        if (!accepted(step, result)) {
          n += std::snprintf(line + n, sizeof line - n, ", status not accepted");
          ok = false;
        }
        if (reply.status == kOk && !step.expect.empty()) {
          bool same = reply.data.size() == step.expect.size();
          for (size_t w = 0; same && w < step.expect.size(); w++)
            if (step.expect[w] >= 0 && uint32_t(step.expect[w]) != reply.data[w]) same = false;
          if (!same) {
            // a block read longer than the words shown is given whole
            if (reply.data.size() > 4) {
              n += std::snprintf(line + n, sizeof line - n, ", words read");
              for (uint32_t word : reply.data) n += std::snprintf(line + n, sizeof line - n, " %08x", word);
            }
            n += std::snprintf(line + n, sizeof line - n, ", data differs from");
            for (int64_t e : step.expect) n += std::snprintf(line + n, sizeof line - n, " %08" PRIx64, e);
            ok = false;
          }
        }
        if (reply.status == kOk && (step.mask || step.at_least >= 0)) {
          bool good = reply.data.size() == 1 && (reply.data[0] & step.mask) == step.value &&
                      int64_t(reply.data[0]) >= step.at_least;
          if (!good) {
            n += std::snprintf(line + n, sizeof line - n, ", expected (word & %x) = %x and at least %" PRId64,
                               step.mask, step.value, step.at_least);
            ok = false;
          }
        }
        if (reply.status == kOk && !step.model_counter.empty()) {
          uint64_t value = step.model_counter == "refused" ? refused_before(i)
                                                           : counter(step.model_counter) & 0xffffffffu;
          if (reply.data.size() != 1 || reply.data[0] != value) {
            n += std::snprintf(line + n, sizeof line - n, ", expected %s = %" PRIu64,
                               step.model_counter.c_str(), value);
            ok = false;
          } else {
            n += std::snprintf(line + n, sizeof line - n, ", as expected");
          }
        }
      }
      std::string counter_errors;
      if (result.answered && result.reply.status == kOk && !step.model_counters.empty()) {
        const Reply& reply = result.reply;
        if (reply.data.size() != step.model_counters.size()) {
          counter_errors = ", " + std::to_string(reply.data.size()) + " words";
          ok = false;
        }
        for (size_t w = 0; w < reply.data.size() && w < step.model_counters.size(); w++) {
          const std::string& name = step.model_counters[w];
          if (name == "-") continue;
          uint64_t value = name == "refused" ? refused_before(i) : counter(name) & 0xffffffffu;
          if (reply.data[w] != value) {
            char word[160];
            std::snprintf(word, sizeof word, ", word %zu %08x, expected %s = %" PRIu64, w,
                          reply.data[w], name.c_str(), value);
            counter_errors += word;
            ok = false;
          }
        }
        if (ok) counter_errors = ", every word as expected";
      }
      (void)print_limit;
      std::printf("  host: %s: %s%s%s\n", step.label.c_str(), line, counter_errors.c_str(),
                  ok ? "" : " FAIL");
      if (!ok) failures++;
    }
    if (host_errors_) {
      std::printf("  host: %" PRIu64 " frames rejected or unmatched\n", host_errors_);
      failures++;
    }
    if (monitor_.line_errors) {
      std::printf("  host: %" PRIu64 " transmit bytes with rgmii_tx_ctl differing between edges\n",
                  monitor_.line_errors);
      failures++;
    }
    return failures;
  }

  int board_for_output(int64_t crossing) const {
    for (const CompareRange& range : st_.compare)
      if (crossing >= range.first && crossing <= range.last) return range.board;
    return -1;
  }

  void init_pins() {
    top_->bc_clk = 0;
    top_->hit_in = 0;
    top_->sector_clk = 0;
    top_->sector_in = 0;
    top_->eth_osc = 0;
    top_->rgmii_rxc = 0;
    top_->rgmii_rxd = 0;
    top_->rgmii_rx_ctl = 0;
  }

  void handle(const Event& e) {
    switch (e.kind) {
      case kHit: {
        HitLink& link = *links_[e.arg];
        uint32_t mask = 1u << e.arg;
        top_->hit_in = link.next_level() ? (top_->hit_in | mask) : (top_->hit_in & ~mask);
        int64_t cycle0;
        uint64_t frame;
        if (link.advance(&cycle0, &frame)) {
          expect_hit(int(e.arg), cycle0, frame);
          sent_[e.arg].emplace_back(cycle0, frame);
          if (sent_[e.arg].size() > 64) sent_[e.arg].pop_front();
          if (st_.channels[e.arg].follow_slips) {
            deferred_.push_back({int(e.arg), link.last_bit(), link.last_edge(), frame});
            schedule(link.next_time_ps(), kHit, e.arg);
            break;
          }
          int board = board_of(floor_div(cycle0, 2));
          if (board >= 0)
            boards_[board]->link_frame(int(e.arg), cycle0, frame);
          if (board == 0)
            for (auto& edited : edited_) edited->link_frame(int(e.arg), cycle0, frame);
        }
        schedule(link.next_time_ps(), kHit, e.arg);
        break;
      }
      case kBcRise: {
        int64_t crossing = e.arg;
        if (clock_running(crossing)) top_->bc_clk = 1;
        schedule(kOriginPs + crossing * kCrossingPs + kCrossingPs / 2, kBcFall, crossing);
        break;
      }
      case kBcFall:
        top_->bc_clk = 0;
        schedule(kOriginPs + (e.arg + 1) * kCrossingPs, kBcRise, e.arg + 1);
        break;
      case kSectorBit: {
        int64_t crossing = e.arg / 8;
        int bit = int(e.arg % 8);
        uint32_t word = crossing < st_.end_crossing ? st_.sector_words[crossing] : 0;
        uint32_t lanes = 0;
        for (int lane = 0; lane < 4; lane++) lanes |= uint32_t(sector_lane_bit(word, lane, bit)) << lane;
        top_->sector_in = lanes;
        if (crossing < st_.end_crossing) {
          int64_t moved = e.time - sector_bit_time(crossing, bit);
          jitter_low_ = std::min(jitter_low_, moved);
          jitter_high_ = std::max(jitter_high_, moved);
          jitter_edges_++;
        }
        int64_t next = e.arg + 1;
        schedule(sector_edge_time(next), kSectorBit, next);
        break;
      }
      case kSectorClock: {
        top_->sector_clk = (e.arg % 2 == 0 && !sector_clock_held(e.time)) ? 1 : 0;
        int64_t next = e.arg + 1;
        schedule(sector_bit_time(next / 8, int(next % 8)) + st_.sector.clock_offset_ps,
                 kSectorClock, next);
        break;
      }
      case kEth:
        top_->eth_osc = !top_->eth_osc;
        if (top_->eth_osc) host_tick();
        schedule(e.time + 4000, kEth, 0);
        break;
      case kRxcData: {
        uint8_t rxd = 0;
        bool ctl = false;
        rgmii_.next(top_->rgmii_rxc, &rxd, &ctl);
        top_->rgmii_rxd = rxd;
        top_->rgmii_rx_ctl = ctl;
        schedule(e.time + RgmiiSource::kHalfPeriodPs - RgmiiSource::kSkewPs, kRxc, 0);
        break;
      }
      case kRxc:
        top_->rgmii_rxc = !top_->rgmii_rxc;
        schedule(e.time + RgmiiSource::kSkewPs, kRxcData, 0);
        break;
      case kSample:
        sample(int(e.arg));
        break;
      case kSramData:
        sram_drive();
        break;
    }
  }

  // ---- output decoder ----
  void watch_outputs() {
    monitor_.sample(top_->rgmii_txc & 1, top_->rgmii_txd & 0xf, top_->rgmii_tx_ctl & 1);
    sram_watch();
    int clock = top_->seg_clk & 1;
    if (clock && !last_seg_clk_ && !sampling_) {
      sampling_ = true;
      current_ = PinFrame();
      current_.start_ps = now_ps_;
      for (int bit = 0; bit < kOutBits; bit++) {
        int64_t offset = (int64_t(2 * bit + 1) * kCrossingPs) / (2 * kOutBits);
        schedule(now_ps_ + offset, kSample, bit);
      }
    }
    last_seg_clk_ = clock;
  }

  void sample(int bit) {
    int lanes = top_->seg_out;
    int clock = top_->seg_clk & 1;
    if (clock != (bit < 6 ? 1 : 0)) current_.clock_ok = false;
    for (int lane = 0; lane < kOutLanes; lane++) {
      int index = 83 - 12 * lane - bit;
      if ((lanes >> lane) & 1) current_.bits[index / 64] |= uint64_t(1) << (index % 64);
    }
    if (bit == kOutBits - 1) {
      sampling_ = false;
      int64_t crossing = floor_div(current_.start_ps - kOriginPs, kCrossingPs);
      int64_t offset = current_.start_ps - (kOriginPs + crossing * kCrossingPs);
      if (frames_.empty() || offset < start_low_) start_low_ = offset;
      if (frames_.empty() || offset > start_high_) start_high_ = offset;
      if (frames_.count(crossing)) duplicates_++;
      // TB_INJECT=flip:X or drop:X damages the decoded frame of crossing X
      // and late:X moves its start 15 ns later, to show that the checks
      // catch it
      if (inject_crossing_ == crossing && inject_kind_ == "late") current_.start_ps += 15000;
      if (inject_crossing_ == crossing && inject_kind_ == "flip")
        current_.bits[inject_bit_ / 64] ^= uint64_t(1) << (inject_bit_ % 64);
      if (inject_crossing_ != crossing || inject_kind_ != "drop") frames_[crossing] = current_;
    }
  }

  static uint64_t absent(const sf::Counters& c) {
    uint64_t total = 0;
    for (uint64_t n : c.absent_tubes) total += n;
    return total;
  }

  uint64_t hits_sent() const {
    uint64_t total = 0;
    for (auto& link : links_) total += uint64_t(link->hits_sent());
    return total;
  }

  uint64_t counter(const std::string& name) const {
    // a value the case expects, for a counter the model does not keep
    if (name.rfind("value ", 0) == 0) return std::stoull(name.substr(6));
    if (name.rfind("compared through ", 0) == 0) return compared_through(name.substr(17));
    uint64_t total = 0;
    for (auto& board : boards_) total += model_counter(board->counters(), name);
    // model counts from the host's COUNTER_CLEAR, which comes before traffic
    if (cleared_) total -= model_counter(at_clear_, name);
    // CANDIDATES counts candidate words with a good CRC (interface 11.6),
    // taken from the stimulus from the last core reset on
    if (name == "good_candidate_words") {
      for (int64_t x = std::max<int64_t>(counted_from_, 0); x < st_.end_crossing; x++) {
        sf::SectorWord w = sf::SectorWord::unpack(st_.sector_words[x]);
        if (st_.sector_word_sent[x] && w.type == sf::kSectorCandidate && w.crc_ok()) total++;
      }
    }
    return total;
  }

  static uint64_t model_counter(const sf::Counters& c, const std::string& name) {
    uint64_t total = 0;
    {
      for (int l = 0; l < sf::kLinks; l++) {
        std::string link = "_link" + std::to_string(l);
        if (name == "lock_losses" + link) total += c.lock_losses[l];
        if (name == "header_errors" + link) total += c.header_errors[l];
        if (name == "crc_errors" + link) total += c.crc_errors[l];
        if (name == "absent_tubes" + link) total += c.absent_tubes[l];
      }
      for (int s = 0; s < sf::kStations; s++) {
        std::string station = "_station" + std::to_string(s);
        if (name == "early" + station) total += c.early[s];
        if (name == "slot_overflow" + station) total += c.slot_overflow[s];
        if (name == "window_overflow" + station) total += c.window_overflow[s];
        if (name == "road_overflow" + station) total += c.road_overflow[s];
      }
      if (name == "busy") total += c.busy;
      if (name == "resyncs") total += c.resyncs;
      if (name == "latency_loss") total += c.latency_loss;
      if (name == "window_overflow") total += c.window_overflow[0] + c.window_overflow[1] + c.window_overflow[2];
      if (name == "road_overflow") total += c.road_overflow[0] + c.road_overflow[1] + c.road_overflow[2];
      if (name == "sector_crc") total += c.sector_crc;
      if (name == "sector_unlocked") total += c.sector_unlocked;
      if (name == "sector_reserved") total += c.sector_reserved;
      if (name == "candidates") total += c.candidates;
      if (name == "unprocessed") total += c.unprocessed;
      if (name == "slips") total += c.slips;
      for (int s = 0; s < sf::kStations; s++)
        if (name == "late_station" + std::to_string(s)) total += c.late[s];
    }
    return total;
  }

  // Diagnostic: every hit frame sent, calibrated as the interface says, is
  // expected at its store in cycle0 + R_HIT; the hits the RTL stores were
  // presented with are matched against them by link, bits and cycle
  void expect_hit(int link, int64_t cycle0, uint64_t frame) {
    uint32_t payload = descramblers_[link].descramble(uint32_t(frame));
    if (!diag_hits_ || (frame >> 32) != 1) return;
    int64_t cycle = cycle0 + sf::kHitDelay;
    int offset = st_.registers.link_offset[link];
    for (int64_t x = 0; x < st_.end_crossing && 2 * (x + sf::kCaptureC + 1) <= cycle; x++)
      if ((st_.sector_words[x] >> 30) == 2 && sf::SectorWord::unpack(st_.sector_words[x]).crc_ok()) offset = st_.registers.link_offset[link] + int(x) + st_.registers.rs_delay;
    sf::DecodedHit hit;
    uint32_t entry = tables_.tubemap[link][payload >> 23];
    if (!sf::calibrate(entry, payload, link % 4, offset & 0xfff, &hit)) return;
    expected_hits_.push_back({cycle, link, hit.pack()});
  }

  void compare_hits(int64_t first_crossing, int64_t last_crossing, int print_limit) {
    // slots may differ by a constant offset: find it from the first hits
    std::map<int64_t, uint64_t> slot_shift;
    std::map<int64_t, int64_t> shift_first, shift_last;
    for (size_t i = 0; i < rtl_hits_.size() && i < 20000; i++) {
      sf::DecodedHit r = sf::DecodedHit::unpack(rtl_hits_[i].bits);
      for (const PresentedHit& h : expected_hits_) {
        sf::DecodedHit d = sf::DecodedHit::unpack(h.bits);
        if (h.link == rtl_hits_[i].link && d.y == r.y && d.layer == r.layer && d.fine == r.fine &&
            std::llabs(h.cycle - rtl_hits_[i].cycle) < 40) {
          int64_t shift_value = sf::sign_extend(uint64_t(r.slot - d.slot) & 0xfff, 12);
          slot_shift[shift_value]++;
          if (!shift_first.count(shift_value)) shift_first[shift_value] = h.cycle;
          shift_last[shift_value] = h.cycle;
          break;
        }
      }
    }
    for (auto& entry : slot_shift)
      std::printf("  diagnostic: RTL slot minus expected slot %+" PRId64 ": %" PRIu64
                  " hits, crossings %" PRId64 " to %" PRId64 "\n", entry.first, entry.second,
                  shift_first[entry.first] / 2, shift_last[entry.first] / 2);
    int64_t shift = 0;
    uint64_t shift_count = 0;
    for (auto& entry : slot_shift)
      if (entry.second > shift_count) { shift = entry.first; shift_count = entry.second; }
    std::map<std::pair<int, uint64_t>, std::vector<int64_t>> rtl;
    for (const PresentedHit& h : rtl_hits_) {
      sf::DecodedHit r = sf::DecodedHit::unpack(h.bits);
      r.slot = int((r.slot - shift) & 0xfff);
      rtl[{h.link, r.pack()}].push_back(h.cycle);
    }
    std::map<int64_t, uint64_t> offsets, d_offsets;
    uint64_t missing = 0, shown = 0, considered = 0;
    for (const PresentedHit& h : expected_hits_) {
      if (h.cycle < 2 * first_crossing || h.cycle > 2 * last_crossing) continue;
      considered++;
      auto found = rtl.find({h.link, h.bits});
      if (found == rtl.end() || found->second.empty()) {
        missing++;
        if (shown++ < unsigned(print_limit)) {
          sf::DecodedHit d = sf::DecodedHit::unpack(h.bits);
          std::printf("  diagnostic: hit never presented in the RTL: link %d cycle %" PRId64
                      " slot %d fine %d layer %d y %u\n", h.link, h.cycle, d.slot, d.fine, d.layer, d.y);
        }
        continue;
      }
      int64_t best = found->second.front();
      for (int64_t c : found->second)
        if (std::llabs(c - h.cycle) < std::llabs(best - h.cycle)) best = c;
      offsets[best - h.cycle]++;
      auto d = rtl_d_.find(best * 64 + h.link);
      if (d != rtl_d_.end()) {
        sf::DecodedHit e = sf::DecodedHit::unpack(h.bits);
        int64_t expected = sf::sign_extend(uint64_t(floor_div(h.cycle, 2) - e.slot) & 0xfff, 12);
        d_offsets[d->second - expected]++;
      }
    }
    for (auto& entry : bx_origin_)
      std::printf("  diagnostic: pin crossing minus RTL bx_count %+" PRId64 " (%" PRIu64 " hits)\n",
                  entry.first, entry.second);
    for (auto& entry : d_offsets)
      std::printf("  diagnostic: RTL arrival minus slot differs from the interface's by %+" PRId64
                  " crossings for %" PRIu64 " hits\n", entry.first, entry.second);
    std::printf("  diagnostic: %" PRIu64 " hits expected at the stores, %zu RTL presentations, %"
                PRIu64 " not presented\n", considered, rtl_hits_.size(), missing);
    for (auto& entry : offsets)
      std::printf("  diagnostic: presented %+" PRId64 " cycles from cycle0 + 16: %" PRIu64 " hits\n",
                  entry.first, entry.second);
  }

  std::string why(int64_t crossing) const {
    for (const Expectation& e : st_.expect)
      if (e.crossing == crossing) return e.why;
    return "";
  }

  static bool matches(const Expectation& e, const std::array<uint64_t, 2>& bits) {
    bool crc_ok = false;
    sf::OutputFrame f = sf::OutputFrame::unpack(bits, &crc_ok);
    if (!crc_ok || f.valid != e.valid || f.processed != e.processed || f.tag != e.tag) return false;
    if (!e.processed)
      for (const sf::Segment& s : f.segment)
        if (s.position || s.angle || s.hits || s.pass) return false;
    return true;
  }

  struct ProbeStats {
    uint64_t matched = 0, changes = 0;
    int64_t low = 0, high = 0, last = 0;
  };

  const Stimulus& st_;
  const sf::Tables& tables_;
  std::array<std::deque<std::pair<int64_t, uint64_t>>, sf::kLinks> sent_;
  std::array<ProbeStats, sf::kLinks> probe_{};
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vboulia_sf_top> top_;
#if VM_TRACE
  std::unique_ptr<VerilatedVcdC> trace_;
#endif
  int64_t units_per_ps_ = 1;
  int64_t trace_from_ps_ = 0, trace_to_ps_ = INT64_MAX;
  int64_t now_ps_ = 0;
  uint64_t order_ = 0;
  std::priority_queue<Event, std::vector<Event>, std::greater<Event>> events_;
  std::vector<std::unique_ptr<HitLink>> links_;
  std::vector<std::unique_ptr<sf::Board>> boards_;
  // models with the written tables, all of them first, then each without
  // one group of writes
  std::vector<std::unique_ptr<sf::Board>> edited_;
  std::vector<std::string> edited_left_out_;
  int table_errors_ = 0;
  int phase_errors_ = 0;
  std::map<int64_t, PinFrame> frames_;
  PinFrame current_;
  bool sampling_ = false;
  int last_seg_clk_ = 0;
  uint64_t duplicates_ = 0;
  int64_t compare_from_ = INT64_MIN;  // output crossing, set at power-up placement
  int64_t jitter_low_ = INT64_MAX, jitter_high_ = INT64_MIN;
  uint64_t jitter_edges_ = 0;
  int64_t start_low_ = 0, start_high_ = 0;
  struct PresentedHit {
    int64_t cycle;
    int link;
    uint64_t bits;
  };
  RgmiiSource rgmii_;
  RgmiiMonitor monitor_;
  std::vector<HostResult> results_;
  std::map<uint16_t, size_t> outstanding_;
  size_t next_step_ = 0;
  uint16_t host_seq_ = 0;
  uint64_t host_errors_ = 0, board_frames_ = 0;
  int64_t quiet_end_ = -1;
  int frame_failures_ = 0;
  int64_t counted_from_ = 0;
  std::map<size_t, int64_t> reset_placed_;  // first crossing of each core reset, by its hold step
  sf::Counters at_clear_;
  bool cleared_ = false;
  std::set<int64_t> excluded_;
  std::vector<std::pair<int64_t, int64_t>> quiet_windows_;
  std::vector<std::map<int64_t, sf::OutputFrame>> model_frames_;
  std::map<int64_t, std::array<uint64_t, 2>> loopback_;
  std::map<int64_t, int64_t> rtl_d_;
  std::map<int64_t, uint64_t> bx_origin_;
  std::array<int64_t, sf::kLinks> lock_crossing_{};
  std::array<uint64_t, sf::kLinks> lock_count_{}, loss_count_{};
  bool diag_hits_ = false;
  std::vector<PresentedHit> rtl_hits_, expected_hits_;
  struct DeferredFrame {
    int link;
    int64_t bit;   // last bit at the pins
    int64_t edge;  // its sampling edge at the link-up offset
    uint64_t frame;
  };
  std::vector<DeferredFrame> deferred_;
  std::array<sf::Scrambler, sf::kLinks> descramblers_{};
  std::vector<CaptureRun> captures_;
  std::vector<uint64_t> sram_low_, sram_high_;
  SramCommand sram_history_[3];
  std::vector<std::pair<int64_t, uint32_t>> sram_reads_;  // time, memory word
  uint64_t sram_out_low_ = 0, sram_out_high_ = 0;
  SramPins sram_before_;
  std::deque<std::pair<int64_t, bool>> sram_bus_changes_;  // time, devices driving from then
  bool sram_bus_driven_ = false, sram_overlap_ = false;
  std::vector<bool> sram_written_;  // by capture word
  int last_sram_clk_ = 0;
  uint64_t sram_contention_ = 0, sram_bad_write_ = 0;
  std::string inject_kind_;
  int64_t inject_crossing_ = -1;
  int inject_bit_ = 40;
};

}  // namespace tb

extern "C" void tb_store_hit(const char* path, long long time_ps, int chamber, long long bits,
                             int bx) {
  if (tb::active_bench) tb::active_bench->store_hit(path, time_ps, chamber, uint64_t(bits), bx);
}

extern "C" long long tb_loopback_frame(long long crossing, int half) {
  if (!tb::active_bench) return 0;
  return (long long)tb::active_bench->loopback_frame(crossing, half);
}

extern "C" void tb_rx_lock(const char* path, long long time_ps, int locked) {
  if (tb::active_bench) tb::active_bench->rx_lock(path, time_ps, locked);
}

extern "C" void tb_rx_tap(const char* path, long long time_ps, int tap) {
  if (tb::active_bench) tb::active_bench->rx_tap(path, time_ps, tap);
}

extern "C" void tb_rx_frame(const char* path, long long time_ps, long long bits) {
  if (tb::active_bench) tb::active_bench->rx_frame(path, time_ps, uint64_t(bits));
}

// ---------------------------------------------------------------------------
// Sector phase sweep
// ---------------------------------------------------------------------------
// Each point is a separate power-up of the board with the first bit of every
// sector word a fixed time after its crossing's start, stepped across one
// crossing from the SECTOR_DELAY point (specification 12.3). A point passes
// when the frames match the model at latency L and no alarm is raised, or
// when the sector phase alarm is raised. SECTOR_PHASE resolves a quarter
// crossing, so the reading must lie within 2 eighths (6.25 ns) of the phase
// driven. The alarm is set exactly when the measured phase lies within 2
// eighths of the point, so it is required when the reading lies within 2
// eighths of SECTOR_DELAY and forbidden from 3.
// ALARM is read once the link has aligned, then cleared, and the verdict
// takes the reading at the end; the first reading is only shown.
namespace tb {

int circular_eighths(int a, int b) {
  int d = ((a - b) % 8 + 8) % 8;
  return std::min(d, 8 - d);
}

// distance within one crossing between a reading in eighths and a phase
int64_t reading_error_ps(int reading, int64_t phase_ps) {
  int64_t d = ((int64_t(reading) * (kCrossingPs / 8) - phase_ps) % kCrossingPs + kCrossingPs) % kCrossingPs;
  return std::min(d, kCrossingPs - d);
}

int run_sweep(const CaseOptions& base, const sf::Tables& tables, int points) {
  int failed_points = 0;
  std::vector<std::string> rows;
  for (int k = 0; k < points; k++) {
    CaseOptions options = base;
    options.sector_phase_ps = kSectorPointPs + int64_t(k) * kCrossingPs / points;
    Stimulus st;
    build_case("sector_phase_sweep", options, tables, &st);
    std::printf("point %d: first bit %.3f ns after the crossing start\n", k,
                double(st.sector.phase_ps) / 1000.0);
    Bench bench(st, tables, "");
    bench.run();
    int failures = bench.check(3);
    int frame_failures = bench.frame_failures();
    int64_t measured = bench.host_word("read SECTOR_PHASE");
    int64_t alarm_word = bench.host_word("read ALARM");
    int64_t alarm_first = bench.host_word("read ALARM after alignment");
    int64_t delay = bench.host_word("read SECTOR_DELAY");
    bool alarm = alarm_word >= 0 && (alarm_word & 1);
    int driven = int((st.sector.phase_ps % kCrossingPs) / (kCrossingPs / 8));
    int point = delay >= 0 ? int(delay) : 4;

    // TB_INJECT=phase:PS or point:N moves the phase or the point the verdict
    // assumes, to show that the checks catch it
    int64_t assumed_ps = st.sector.phase_ps;
    if (const char* inject = std::getenv("TB_INJECT")) {
      std::string text(inject);
      if (text.rfind("phase:", 0) == 0) assumed_ps += std::atoll(text.c_str() + 6);
      if (text.rfind("point:", 0) == 0) point += std::atoi(text.c_str() + 6);
    }

    // latency seen at the pins: the shift that matches most frames
    char latency[64] = "none";
    uint64_t best = 0;
    for (int64_t shift : {0, 1, -1}) {
      uint64_t total = 0, same = bench.shifted_matches(shift, &total);
      if (same > best) {
        best = same;
        std::snprintf(latency, sizeof latency, "L%+d %" PRIu64 "/%" PRIu64, int(shift), same, total);
      }
    }

    std::string verdict = "pass";
    if (measured < 0 || alarm_word < 0 || delay < 0) verdict = "FAIL, register not read";
    else if (reading_error_ps(int(measured), assumed_ps) > 2 * (kCrossingPs / 8))
      verdict = "FAIL, SECTOR_PHASE off";
    else if (circular_eighths(int(measured), point) <= 2 && !alarm) verdict = "FAIL, no alarm";
    else if (circular_eighths(int(measured), point) >= 3 && alarm) verdict = "FAIL, alarm";
    else if (failures - frame_failures > 0) verdict = "FAIL, other checks";
    else if (frame_failures > 0 && !alarm) verdict = "FAIL, frames differ without alarm";
    if (verdict != "pass") failed_points++;
    char row[200];
    std::snprintf(row, sizeof row, "  %2d  %7.3f ns  %d  %2" PRId64 "  %-5s  %-5s  %-6s  %-14s  %s", k,
                  double(st.sector.phase_ps) / 1000.0, driven, measured,
                  alarm_first >= 0 && (alarm_first & 1) ? "alarm" : "-", alarm ? "alarm" : "-",
                  frame_failures ? "differ" : "match", latency, verdict.c_str());
    rows.push_back(row);
  }
  std::printf("  sweep: point, first bit, eighth driven, SECTOR_PHASE, alarm after alignment,"
              " alarm at the end, frames, best latency, verdict\n");
  for (const std::string& row : rows) std::printf("%s\n", row.c_str());
  return failed_points;
}

}  // namespace tb

// ---------------------------------------------------------------------------
// Command line
// ---------------------------------------------------------------------------
int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  tb::CaseOptions options;
  std::string name, tables_dir = "tables", trace;
  int print_limit = 5;
  int64_t sector_phase = -1;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--long" || arg == "+long") options.long_run = true;
    else if (arg == "--tables" && i + 1 < argc) tables_dir = argv[++i];
    else if (arg == "--startup" && i + 1 < argc) options.startup_crossings = std::atoll(argv[++i]);
    else if (arg == "--trace" && i + 1 < argc) trace = argv[++i];
    else if (arg == "--print" && i + 1 < argc) print_limit = std::atoi(argv[++i]);
    else if (arg == "--sector-phase" && i + 1 < argc) sector_phase = std::atoll(argv[++i]);
    else if (arg == "--list") {
      for (auto& n : tb::case_names()) std::printf("%s\n", n.c_str());
      return 0;
    } else if (arg[0] != '+' && arg[0] != '-') name = arg;
  }
  if (const char* env = std::getenv("TB_LONG")) options.long_run = options.long_run || env[0] == '1';

  auto start = std::chrono::steady_clock::now();
  sf::Tables tables = sf::load_tables(tables_dir);
  if (name == "sector_phase_sweep") {
    int points = options.long_run ? 32 : 16;
    std::printf("case %s: %d board power-ups, sector phase stepped by 1/%d crossing\n",
                name.c_str(), points, points);
    int failed = tb::run_sweep(options, tables, points);
    double seconds =
        std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    std::printf("case %s: %s (%d points failed, %.1f s)\n", name.c_str(), failed ? "FAIL" : "pass",
                failed, seconds);
    return failed ? 1 : 0;
  }
  tb::Stimulus stimulus;
  if (!tb::build_case(name, options, tables, &stimulus)) {
    std::printf("case %s: FAIL unknown case\n", name.c_str());
    return 1;
  }
  std::printf("case %s: seed %" PRIu64 ", %" PRId64 " crossings, %" PRIu64 " candidates%s\n",
              name.c_str(), stimulus.seed, stimulus.end_crossing, stimulus.candidates,
              options.long_run ? ", long" : "");
  if (sector_phase >= 0) stimulus.sector.phase_ps = sector_phase;
  // TB_INJECT=candidate:X makes the word of pin crossing X a candidate
  if (const char* inject = std::getenv("TB_INJECT")) {
    std::string text(inject);
    int64_t x = text.rfind("candidate:", 0) == 0 ? std::atoll(text.c_str() + 10) : -1;
    if (x >= 0 && x < stimulus.end_crossing) {
      sf::SectorWord w = sf::SectorWord::unpack(stimulus.sector_words[size_t(x)]);
      stimulus.sector_words[size_t(x)] = sf::sector_word(sf::kSectorCandidate, w.tag, 3, 0);
    }
  }
  // the loopback stand-in has no Ethernet side, so the self-test drops the host
  if (std::getenv("TB_SELFTEST") && !stimulus.host.empty()) {
    std::printf("  self-test: %zu host requests left out\n", stimulus.host.size());
    stimulus.host.clear();
  }
  // TB_FORCE=1 runs a blocked case anyway; its verdict stays a failure
  bool forced = !stimulus.blocked.empty() && std::getenv("TB_FORCE") != nullptr;
  if (!stimulus.blocked.empty() && !forced) {
    std::printf("case %s: FAIL cannot run: %s\n", name.c_str(), stimulus.blocked.c_str());
    return 1;
  }

  // TB_DIAG_PHASES=a,b,... sets the link phases in ps, for a lock sweep
  if (const char* phases = std::getenv("TB_DIAG_PHASES")) {
    std::string text(phases);
    size_t position = 0;
    for (auto& channel : stimulus.channels) {
      if (position >= text.size()) break;
      channel.phase_ps = std::atof(text.c_str() + position);
      size_t comma = text.find(',', position);
      position = comma == std::string::npos ? text.size() : comma + 1;
    }
  }
  // TB_DIAG_CABLES=a,b,... sets the cable delays in bits
  if (const char* cables = std::getenv("TB_DIAG_CABLES")) {
    std::string text(cables);
    size_t position = 0;
    for (auto& channel : stimulus.channels) {
      if (position >= text.size()) break;
      channel.cable_bits = std::atoi(text.c_str() + position);
      size_t comma = text.find(',', position);
      position = comma == std::string::npos ? text.size() : comma + 1;
    }
  }
  // TB_DIAG_SECTOR_JITTER, TB_DIAG_SECTOR_CLOCK and TB_DIAG_SECTOR_SEED set
  // the lane jitter and the forwarded-clock phase in ps, and the jitter seed
  if (const char* jitter = std::getenv("TB_DIAG_SECTOR_JITTER")) stimulus.sector.jitter_ps = std::atoll(jitter);
  if (const char* clock = std::getenv("TB_DIAG_SECTOR_CLOCK")) stimulus.sector.clock_offset_ps = std::atoll(clock);
  if (const char* seed = std::getenv("TB_DIAG_SECTOR_SEED")) stimulus.sector.jitter_seed = std::strtoull(seed, nullptr, 10);
  std::printf("  links: cable bits and phase ps");
  for (const auto& channel : stimulus.channels)
    std::printf(" %d/%.0f", channel.cable_bits, channel.phase_ps);
  std::printf(", sector phase %" PRId64 " ps", stimulus.sector.phase_ps);
  if (stimulus.sector.jitter_ps > 0)
    std::printf(", clock %" PRId64 " ps after the lane edges, jitter +-%" PRId64 " ps",
                stimulus.sector.clock_offset_ps, stimulus.sector.jitter_ps);
  std::printf("\n");

  tb::Bench bench(stimulus, tables, trace);
  bench.run();
  int failures = bench.check(print_limit);
  double seconds =
      std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  if (forced) failures++;
  std::printf("case %s: %s (%d failures, %.1f s)%s\n", name.c_str(), failures ? "FAIL" : "pass",
              failures, seconds, forced ? ", forced although it cannot run" : "");
  return failures ? 1 : 0;
}
