// ============================================================================
// test_chain.cpp
// Whole-board tests: links, stores, schedule, flags, snapshot
// ============================================================================
#include <map>
#include <random>
#include <set>
#include <stdexcept>

#include "check.hpp"
#include "reference.hpp"
#include "rig.hpp"
#include "sf_model.hpp"

using check::equal;

namespace {

using rig::kRegion;
using rig::kResync;
using rig::four_hits;
using rig::straight_roads;

void expect_segment(const std::string& label, const sf::Segment& got, const reference::Segment& want) {
  equal(label + " position", got.position, want.position);
  equal(label + " angle", got.angle, want.angle);
  equal(label + " hits", got.hits, want.hits);
  equal(label + " pass", got.pass, want.pass);
}

const reference::Segment kHand{10, -2, 4, true};
const reference::Segment kEmpty{0, 0, 0, false};

}  // namespace

// ============================================================================
// Chain
// ============================================================================
TEST("chain", hand_segment_through_board) {
  rig::Rig r;
  straight_roads(r);
  r.resync(kResync);
  int64_t x = 400;
  int64_t window = x - 40;
  four_hits(r, 0, window);
  four_hits(r, 2, window);
  r.candidate(x, kRegion, 0);
  r.run(x + 70);
  const sf::OutputFrame& f = r.at(x + 60);
  equal("valid", f.valid, true);
  equal("processed", f.processed, true);
  equal("tag", f.tag, x & 255);
  expect_segment("inner", f.segment[0], kHand);
  expect_segment("middle", f.segment[1], kEmpty);
  expect_segment("outer", f.segment[2], kHand);
  auto want = reference::frame_bits(true, true, int(x & 255), {kHand, kEmpty, kHand});
  auto bits = f.bits();
  equal("frame low word", bits[0], want[0]);
  equal("frame high word", bits[1], want[1]);
  const sf::Counters& c = r.board().counters();
  equal("no link crc errors", c.crc_errors[0] + c.crc_errors[8], 0);
  equal("no header errors", c.header_errors[0], 0);
  equal("no slips", c.slips, 0);
  equal("stored inner", c.stored[0], 4);
}

TEST("chain", idle_frames) {
  rig::Rig r;
  r.run(300);
  int bad = 0;
  for (int64_t y = 100; y <= 300; ++y) {
    const sf::OutputFrame& f = r.at(y);
    auto want = reference::frame_bits(false, false, int((y - 60) & 255), {});
    auto bits = f.bits();
    if (bits != want) bad++;
  }
  equal("idle frames 100 to 300 with the expected tag", bad, 0);
  equal("one frame per crossing", r.frames.size(), 301);
  bool crc_ok = false;
  sf::OutputFrame::unpack(r.at(200).bits(), &crc_ok);
  equal("idle crc", crc_ok, true);
}

TEST("chain", calibration_offsets) {
  // RS_DELAY, LINK_OFFSET and t0 all move the slot; the hits are placed
  // through them, so the middle station sees the hand-worked window
  rig::Rig r;
  r.registers.rs_delay = 500;
  r.registers.link_offset = {0, 0, 0, 0, 1000, 2000, 3000, 4095, 0, 0, 0, 0};
  straight_roads(r);
  r.resync(kResync);
  int64_t x = 420;
  four_hits(r, 1, x - 40);
  r.tube(6, 300, 6, 100000, 0, false);
  r.hit(6, 300, x - 40 + 5, 0, 2 * (x - 40 + 6));
  r.candidate(x, kRegion, 0);
  r.run(x + 70);
  expect_segment("middle", r.at(x + 60).segment[1], kHand);
  equal("absent tube counted", r.board().counters().absent_tubes[6], 1);
}

// ============================================================================
// Links
// ============================================================================
TEST("chain", no_hits_before_lock) {
  // frames 0 to 63 of every link precede lock: their hits are not used
  rig::Rig r;
  straight_roads(r);
  r.resync(5);
  int64_t x = 60;
  four_hits(r, 0, x - 40);
  r.candidate(x, kRegion, 0);
  r.run(x + 70);
  const sf::OutputFrame& f = r.at(x + 60);
  equal("processed", f.processed, true);
  expect_segment("inner", f.segment[0], kEmpty);
  equal("no hits stored", r.board().counters().stored[0], 0);
}

TEST("chain", lock_loss_drops_hits) {
  // 16 invalid headers on link 0 in frames 70 to 85 lose lock until frame
  // 149, so the hits of link 0 in frames near 100 are lost and only two
  // layers remain (peak 2, empty segment)
  rig::Rig r;
  straight_roads(r);
  for (int k = 70; k < 86; ++k) r.frame(0, k, {rig::FrameKind::bad_header, 0x0F0F0F0F, k % 2 ? 0 : 3});
  r.tube(0, 10, 0, 100374);
  r.tube(1, 11, 1, 100258);
  r.tube(0, 12, 2, 100167);
  r.tube(1, 13, 3, 100457);
  r.resync(kResync);
  int64_t x = 480;
  int64_t window = x - 40;
  int64_t k0 = 0, k1 = 0;
  r.hit(0, 10, window + 9, 12, 2 * (window + 10), &k0);
  r.hit(1, 11, window + 6, 8, 2 * (window + 7));
  r.hit(0, 12, window + 3, 4, 2 * (window + 4), &k1);
  r.hit(1, 13, window + 12, 16, 2 * (window + 13));
  equal("link 0 hits inside the unlocked frames", k0 > 86 && k0 < 149 && k1 > 86 && k1 < 149, true);
  r.candidate(x, kRegion, 0);
  r.run(x + 70);
  expect_segment("inner", r.at(x + 60).segment[0], kEmpty);
  const sf::Counters& c = r.board().counters();
  equal("lock losses link 0", c.lock_losses[0], 1);
  equal("header errors link 0", c.header_errors[0], 16);
  equal("stored inner", c.stored[0], 2);
}

TEST("chain", link_crc_error_keeps_hits) {
  rig::Rig r;
  straight_roads(r);
  r.resync(kResync);
  int64_t x = 400;
  // control frames around the hits carry a wrong CRC on links 0 to 3
  for (int link = 0; link < 4; ++link)
    for (int k = 70; k <= 100; k += 2) r.frame(link, k, {rig::FrameKind::bad_crc, 0, 0});
  four_hits(r, 0, x - 40);
  r.candidate(x, kRegion, 0);
  r.run(x + 70);
  expect_segment("inner", r.at(x + 60).segment[0], kHand);
  const sf::Counters& c = r.board().counters();
  equal("crc errors link 0", c.crc_errors[0], 16);
}

// ============================================================================
// Store through the board
// ============================================================================
TEST("chain", store_boundaries) {
  rig::Rig r;
  r.resync(kResync);
  for (int link = 0; link < 4; ++link) r.tube(link, 1, link, 5000);
  // frame 120 of links 0-3 arrives in one cycle; find its crossing and phase
  int64_t k = 120;
  while (r.arrival_cycle(0, k) % 2 == 0) ++k;
  int64_t cycle = r.arrival_cycle(0, k);
  int64_t a = cycle / 2;
  // phase 1 of crossing s + 31: link 0 written, links 1-3 written after close
  for (int link = 0; link < 4; ++link) {
    int64_t used = 0;
    r.hit(link, 1, a - 31, 0, cycle, &used);
    if (used != k) equal("same frame", used, k);
  }
  // an early hit (d = -9) and a stored one (d = -8) on link 4 and 5
  r.tube(4, 1, 0, 5000);
  r.tube(5, 1, 0, 5000);
  int64_t c4 = r.arrival_cycle(4, 200);
  r.hit(4, 1, c4 / 2 + 9, 0, c4);
  r.hit(5, 1, c4 / 2 + 8, 0, c4);
  r.run(1200);
  const sf::Counters& c = r.board().counters();
  equal("late inner", c.late[0], 3);
  equal("stored inner", c.stored[0], 1);
  equal("early middle", c.early[1], 1);
  equal("stored middle", c.stored[1], 1);
}

// ============================================================================
// Schedule
// ============================================================================
TEST("schedule", consecutive_candidates) {
  rig::Rig r;
  straight_roads(r);
  r.resync(kResync);
  int64_t x0 = 500;
  const int64_t offsets[] = {0, 1, 2, 3, 4, 15, 16};
  const bool processed[] = {true, true, true, true, false, false, true};
  for (int64_t d : offsets) r.candidate(x0 + d, kRegion, 0);
  r.run(x0 + 100);
  for (int i = 0; i < 7; ++i) {
    const sf::OutputFrame& f = r.at(x0 + offsets[i] + 60);
    std::string label = "X0 + " + std::to_string(offsets[i]);
    equal(label + " valid at X + L", f.valid, true);
    equal(label + " processed", f.processed, processed[i]);
    equal(label + " tag", f.tag, (x0 + offsets[i]) & 255);
  }
  equal("idle at X0 + 5 + L", r.at(x0 + 65).valid, false);
  const sf::Counters& c = r.board().counters();
  equal("candidates", c.candidates, 7);
  equal("unprocessed", c.unprocessed, 2);
  equal("busy", c.busy, 2);
}

TEST("schedule", latency_41) {
  rig::Rig r;
  r.registers.latency = 41;
  r.registers.close = 13;
  straight_roads(r);
  r.resync(kResync);
  int64_t x = 420;
  four_hits(r, 0, x - 40);
  r.candidate(x, kRegion, 0);
  r.run(x + 70);
  const sf::OutputFrame& f = r.at(x + 41);
  equal("valid at X + 41", f.valid, true);
  equal("processed", f.processed, true);
  expect_segment("inner", f.segment[0], kHand);
  equal("nothing at X + 60", r.at(x + 60).valid, false);
}

TEST("schedule", last_slot_broadcast) {
  // Slot N + 31 closes at the start of N + 31 + CLOSE and is broadcast in
  // the next crossing, which is S - 1 when CLOSE = K + L - 68. One higher
  // puts the broadcast in S, after the thread has read its window. The
  // board takes its registers unchecked, which forces the second case.
  // The "+" sides of layers 0, 1 and 3 all land on d = 64 (bin 16), so the
  // segment has 3 hits with the last-slot hit and is empty without it.
  struct Case {
    int latency, close;
    bool latest;  // last-slot hit presented in phase 1 of N + 30 + CLOSE
    bool used;
  };
  const Case cases[] = {
      {60, 32, false, true}, {60, 32, true, true}, {60, 33, false, false},
      {41, 13, false, true}, {41, 13, true, true}, {41, 14, false, false},
  };
  const reference::Segment three{16, 0, 3, true};
  for (const Case& c : cases) {
    std::string label = "L " + std::to_string(c.latency) + " C " + std::to_string(c.close) +
                        (c.latest ? " latest" : "");
    rig::Rig r;
    r.registers.latency = c.latency;
    r.registers.close = c.close;
    equal(label + " schedule rule", sf::registers_valid(r.registers), c.used);
    straight_roads(r);
    r.resync(kResync);
    int64_t x = 420;
    int64_t window = x - 40;
    int64_t last = window + 31;

    // td 300, 200 and 997 give rs 300, 200 and 996
    r.tube(0, 20, 0, 100000 + 64 - 300);
    r.tube(1, 21, 1, 100000 + 64 - 200);
    r.tube(3, 23, 3, 100000 + 64 - 996);
    r.hit(0, 20, window + 9, 12, 2 * (window + 10));
    r.hit(1, 21, window + 6, 8, 2 * (window + 7));
    int64_t cycle = 2 * (last + 1);
    if (c.latest) {
      // shift link 3's frame grid so that a frame reaches the store in the
      // last cycle of crossing N + 30 + CLOSE
      cycle = 2 * (last + c.close - 1) + 1;
      int offset = 0;
      while (offset < 34) {
        r.bit_offset[3] = offset;
        if (r.arrival_cycle(3, r.first_frame_arriving(3, cycle)) == cycle) break;
        ++offset;
      }
      equal(label + " frame grid found", offset < 34, true);
    }
    int64_t arrival = r.hit(3, 23, last, 5, cycle);
    if (c.latest) equal(label + " presented in N + 30 + CLOSE", arrival, cycle);
    r.candidate(x, kRegion, 0);
    r.run(x + 70);

    const sf::OutputFrame& f = r.at(x + c.latency);
    equal(label + " processed", f.processed, true);
    expect_segment(label + " inner", f.segment[0], c.used ? three : kEmpty);
    const sf::Counters& counters = r.board().counters();
    equal(label + " stored inner", counters.stored[0], 3);
    equal(label + " late inner", counters.late[0], 0);
  }
}

// ============================================================================
// Flags
// ============================================================================
TEST("flags", no_resync_since_reset) {
  rig::Rig r;
  straight_roads(r);
  r.candidate(400, kRegion, 0);
  r.run(470);
  equal("valid", r.at(460).valid, true);
  equal("unprocessed", r.at(460).processed, false);
  expect_segment("inner", r.at(460).segment[0], kEmpty);
}

TEST("flags", offset_change_window) {
  // a resynchronization captured in A loads at the end of A + 4, which
  // flags every candidate whose span N = A - K to S = A + L - 35 holds A + 4
  rig::Rig r;
  straight_roads(r);
  r.resync(kResync);  // captured in 300, load in 304
  // N = X - 40: X 344 gives N 304 (flagged), X 345 gives N 305
  r.candidate(344, kRegion, 0);
  r.candidate(345, kRegion, 0);
  // captured in 700, load in 704: S = X + 25, X 679 has S 704, X 678 has S 703
  r.resync(700);
  r.candidate(678, kRegion, 0);
  r.candidate(679, kRegion, 0);
  r.run(800);
  equal("N at load flagged", r.at(404).processed, false);
  equal("N after load processed", r.at(405).processed, true);
  equal("load after S processed", r.at(738).processed, true);
  equal("load at S flagged", r.at(739).processed, false);
  equal("all valid", r.at(404).valid && r.at(405).valid && r.at(738).valid && r.at(739).valid, true);
}

TEST("flags", sector_crc_and_reserved) {
  rig::Rig r;
  r.resync(kResync);
  uint32_t bad = reference::sector_word(1, r.tag_of(500), kRegion, 0) ^ (1u << 20);
  r.sector(500, bad);
  r.sector(510, reference::sector_word(3, r.tag_of(510), 0, 0));
  r.run(600);
  const sf::OutputFrame& f = r.at(560);
  equal("crc error valid", f.valid, true);
  equal("crc error unprocessed", f.processed, false);
  equal("crc error expected tag", f.tag, r.tag_of(500));
  expect_segment("crc error inner", f.segment[0], kEmpty);
  equal("reserved valid", r.at(570).valid, true);
  equal("reserved unprocessed", r.at(570).processed, false);
  const sf::Counters& c = r.board().counters();
  equal("sector crc counted", c.sector_crc, 1);
  equal("reserved counted", c.sector_reserved, 1);
}

TEST("flags", sector_crc_run) {
  rig::Rig r;
  r.resync(kResync);
  for (int64_t x = 500; x < 503; ++x)
    r.sector(x, reference::sector_word(0, r.tag_of(x), 0, 0) ^ 1u);
  r.board().sector_aligned(530);
  r.candidate(520, kRegion, 0);
  r.candidate(540, kRegion, 0);
  r.run(640);
  bool answered = true;
  for (int64_t x = 500; x < 530; ++x) {
    const sf::OutputFrame& f = r.at(x + 60);
    if (!f.valid || f.processed || f.tag != r.tag_of(x)) answered = false;
  }
  equal("crossings up to the alignment unprocessed with the expected tag", answered, true);
  equal("candidate after the alignment processed", r.at(600).processed, true);
  const sf::Counters& c = r.board().counters();
  equal("three CRC errors", c.sector_crc, 3);
  equal("later crossings counted unlocked", c.sector_unlocked, 27);
}

TEST("flags", sector_word_lost) {
  rig::Rig r;
  r.resync(kResync);
  r.candidate(500, kRegion, 0);
  for (int64_t x = 503; x < 511; ++x) r.board().sector_lost(x);
  r.candidate(520, kRegion, 0);
  r.run(600);
  equal("candidate before the loss processed", r.at(560).processed, true);
  equal("idle word before the loss", r.at(562).valid, false);
  bool answered = true;
  for (int64_t x = 503; x < 511; ++x) {
    const sf::OutputFrame& f = r.at(x + 60);
    if (!f.valid || f.processed || f.tag != r.tag_of(x)) answered = false;
  }
  equal("lost crossings unprocessed with the expected tag", answered, true);
  equal("idle word after the loss", r.at(571).valid, false);
  equal("candidate after the loss processed", r.at(580).processed, true);
  const sf::Counters& c = r.board().counters();
  equal("lost crossings counted unlocked", c.sector_unlocked, 8);
  equal("lost crossings not CRC errors", c.sector_crc, 0);
  equal("lost crossings unprocessed", c.unprocessed, 8);
}

TEST("flags", tag_slip) {
  rig::Rig r;
  r.resync(kResync);
  int slipped = (r.tag_of(500) + 5) & 255;
  r.sector(500, reference::sector_word(1, slipped, kRegion, 0));
  r.run(600);
  equal("candidate keeps its tag", r.at(560).tag, slipped);
  // the idle word of 501 carries the old count and slips again; its frame
  // has the expected tag, slipped + 1
  equal("idle frame expected tag", r.at(561).tag, (slipped + 1) & 255);
  equal("slips", r.board().counters().slips, 2);
}

TEST("flags", run_states) {
  rig::Rig r;
  straight_roads(r);
  r.resync(kResync);
  // RUN = 0 written in crossing 600: draining 601 to 660, configure from
  // 661; RUN = 1 written in 700 runs from 701, and a candidate is flagged
  // until A is K + 8 = 48 crossings after that, up to A 748
  const int64_t xs[] = {599, 600, 601, 683, 700, 701, 748, 749};
  const bool processed[] = {true, true, false, false, false, false, false, true};
  for (int64_t x : xs) r.candidate(x, kRegion, 0);
  r.run(599);
  equal("RUN 0 accepted while running", r.board().host_run(600, false), true);
  r.run(640);
  equal("draining is not configure", r.board().configure_state(640), false);
  sf::Registers changed = r.registers;
  changed.max_remove = 1;
  equal("write refused while draining", r.board().host_write(640, changed), false);
  equal("RUN write refused while draining", r.board().host_run(641, true), false);
  r.run(670);
  equal("draining at 660", r.board().configure_state(660), false);
  equal("configure at 661", r.board().configure_state(661), true);
  equal("write accepted in configure", r.board().host_write(670, changed), true);
  r.run(699);
  equal("RUN 1 accepted in configure", r.board().host_run(700, true), true);
  r.run(830);
  for (int i = 0; i < 8; ++i) {
    const sf::OutputFrame& f = r.at(xs[i] + 60);
    std::string label = "A " + std::to_string(xs[i]);
    equal(label + " valid", f.valid, true);
    equal(label + " processed", f.processed, processed[i]);
  }
}

// ============================================================================
// Random candidates against the test's own finder
// ============================================================================
namespace {

struct PlacedHit {
  int station;
  int link;
  int layer;
  int64_t y;
  int64_t slot;  // local, 12 bits
  int fine;
  int64_t cycle;
};

}  // namespace

TEST("chain", random_against_reference) {
  // tracks built from the test's own seed arithmetic, plus noise, on
  // candidates 3 to 8 crossings apart so that windows overlap and threads
  // run out; each hit gets its own tube entry
  std::mt19937 random(99);
  rig::Rig r;
  for (int s = 0; s < 3; ++s) {
    r.tables.chi2[s] = {0, 0, 0, 400, 600, 800, 1000, 1200, 1400};
    for (int region = 0; region < 256; ++region)
      r.tables.road[s][region] = reference::road_entry(
          {int64_t(150000 + 1000 * region), 40, int64_t(region * 20 - 2560), 16});
  }
  r.resync(kResync);

  std::vector<PlacedHit> placed;
  std::map<std::pair<int, int64_t>, std::set<int64_t>> slot_cycles;
  std::map<std::pair<int, int64_t>, int> slot_count;
  std::array<int, 12> next_tube{};
  std::vector<std::pair<int64_t, std::pair<int, int>>> candidates;
  auto place = [&](int link, int layer, int64_t y, int64_t slot, int fine, int64_t want) {
    if (next_tube[link] >= 512 || y < 0 || y > 524287) return;
    int tube = next_tube[link]++;
    r.tube(link, tube, layer, y, int(random() % 512));
    int station = link / 4;
    int64_t k = r.first_frame_arriving(link, want);
    auto& used = slot_cycles[{station, slot & 4095}];
    auto clash = [&](int64_t cycle) {
      for (int64_t c = cycle - 3; c <= cycle + 3; ++c)
        if (used.count(c)) return true;
      return false;
    };
    while (clash(r.arrival_cycle(link, k)) || !r.frame_free(link, k)) ++k;
    // a hit presented late in the slot may wait past the close in the
    // link queue, and a slot holds 8: both are kept out of this test
    if (r.arrival_cycle(link, k) / 2 - slot > 26) return;
    if (slot_count[{station, slot & 4095}] >= 8) return;
    slot_count[{station, slot & 4095}]++;
    int64_t frame_index = 0;
    int64_t cycle = r.hit(link, tube, slot & 4095, fine, r.arrival_cycle(link, k), &frame_index);
    if (frame_index != k) throw std::logic_error("hit not in the chosen frame");
    used.insert(cycle);
    placed.push_back({station, link, layer, y, slot & 4095, fine, cycle});
  };
  for (int64_t x = 420; x < 1400; x += 3 + int(random() % 6)) {
    int region = int(random() % 256);
    int curv = int(random() % 64) - 32;
    r.candidate(x, region, curv);
    candidates.push_back({x, {region, curv}});
    int64_t window = x - 40;
    for (int s = 0; s < 3; ++s) {
      reference::Road road{reference::sign_extend(r.tables.road[s][region] >> 40, 20),
                           reference::sign_extend(r.tables.road[s][region] >> 28, 12),
                           reference::sign_extend(r.tables.road[s][region] >> 12, 16),
                           reference::sign_extend(r.tables.road[s][region], 12)};
      reference::Seed seed = reference::seed(road, curv, r.tables.root);
      int64_t base = int(random() % 3000) - 1500;
      int64_t tilt = int(random() % 5) - 2;
      for (int layer = 0; layer < 8; ++layer) {
        if (random() % 3 == 0) continue;
        int link = 4 * s + int(random() % 4);
        int td = int(random() % 1024);
        int64_t rs = reference::asr(int64_t(td >> 1) * seed.root, 13);
        int64_t mz = reference::asr(seed.m * rig::kStandardZq[layer], 10);
        int64_t d = base + tilt * rig::kStandardZq[layer] / 16 + int(random() % 21) - 10;
        bool minus = random() & 1;
        int64_t y = seed.b0 + mz + (minus ? rs : -rs) + d;
        int64_t slot = window + td / 32;
        place(link, layer, y, slot, td % 32, 2 * (slot + int(random() % 20)));
      }
      for (int n = 0; n < 2; ++n) {
        int64_t slot = window + int(random() % 32);
        place(4 * s + int(random() % 4), int(random() % 8), seed.b0 + int(random() % 6000) - 3000, slot,
              int(random() % 32), 2 * (slot + int(random() % 20)));
      }
    }
  }
  r.run(1500);

  // threads follow the allocation rule, so only processed frames are compared
  int mismatches = 0, compared = 0;
  for (auto& [x, rc] : candidates) {
    const sf::OutputFrame& f = r.at(x + 60);
    if (!f.processed) continue;
    int64_t window = (x - 40) & 4095;
    for (int s = 0; s < 3; ++s) {
      std::vector<const PlacedHit*> in;
      for (const PlacedHit& h : placed)
        if (h.station == s && ((h.slot - window) & 4095) < 32) in.push_back(&h);
      std::stable_sort(in.begin(), in.end(), [&](const PlacedHit* a, const PlacedHit* b) {
        int64_t sa = (a->slot - window) & 4095, sb = (b->slot - window) & 4095;
        return sa != sb ? sa < sb : a->cycle < b->cycle;
      });
      std::vector<reference::RingEntry> entries;
      for (const PlacedHit* h : in) entries.push_back({h->link % 4, h->layer, h->y, int(h->slot & 63), h->fine});
      reference::Road road{reference::sign_extend(r.tables.road[s][rc.first] >> 40, 20),
                           reference::sign_extend(r.tables.road[s][rc.first] >> 28, 12),
                           reference::sign_extend(r.tables.road[s][rc.first] >> 12, 16),
                           reference::sign_extend(r.tables.road[s][rc.first], 12)};
      reference::Seed seed = reference::seed(road, rc.second, r.tables.root);
      reference::Segment want = reference::find(seed, int(window), entries, rig::finder_tables(r.tables, s), 2);
      compared++;
      if (f.segment[s].pack() != reference::segment_bits(want)) {
        if (mismatches < 3)
          std::printf("  X %lld station %d: model %06x reference %06x\n", (long long)x, s, f.segment[s].pack(),
                      reference::segment_bits(want));
        mismatches++;
      }
    }
  }
  const sf::Counters& c = r.board().counters();
  for (int s = 0; s < 3; ++s)
    std::printf("  station %d: stored %llu late %llu early %llu overflow %llu window %llu road %llu\n", s,
                (unsigned long long)c.stored[s], (unsigned long long)c.late[s], (unsigned long long)c.early[s],
                (unsigned long long)c.slot_overflow[s], (unsigned long long)c.window_overflow[s],
                (unsigned long long)c.road_overflow[s]);
  equal("hits placed all stored", c.stored[0] + c.stored[1] + c.stored[2], placed.size());
  equal("segments compared", compared > 150, true);
  equal("mismatches", mismatches, 0);
}
