// ============================================================================
// test_reset.cpp
// Core-domain reset and loss of the crossing clock
// ============================================================================
#include <string>

#include "check.hpp"
#include "reference.hpp"
#include "rig.hpp"
#include "sf_model.hpp"

using check::equal;
using rig::kRegion;
using rig::kResync;

namespace {

constexpr int kL = 60;

const reference::Segment kHand{10, -2, 4, true};

// candidates of one run with the processed flag each must carry
struct Expect {
  int64_t x;
  bool processed;
};

// one crossing per call, as the board runs
void step(rig::Rig& r, int64_t from, int64_t to) {
  for (int64_t x = from; x <= to; ++x) r.run(x);
}

void expect_answered(rig::Rig& r, const std::vector<Expect>& list) {
  for (const Expect& e : list) {
    std::string label = "X " + std::to_string(e.x);
    if (!r.has(e.x + kL)) {
      check::fail(label, "no frame in crossing X + L");
      continue;
    }
    const sf::OutputFrame& f = r.at(e.x + kL);
    equal(label + " valid at X + L", f.valid, true);
    equal(label + " processed", f.processed, e.processed);
    equal(label + " tag", f.tag, r.tag_of(e.x));
  }
}

}  // namespace

// ============================================================================
// Core-domain reset
// ============================================================================
TEST("reset", core_reset_mid_traffic) {
  // Reset held in 520 to 523, bx_count 0 in 524. A frame is passed to the
  // output domain in crossing A + L - 3, so the frames of 520 to 522 left
  // the core before the reset and are sent, while those framed in 520 to
  // 523 are idle with tag 0 and candidates still in the core are lost.
  // From 524 on every word is answered at X + L, unprocessed until the
  // first resynchronization (650). The links search for the frame boundary
  // again and lock after 64 valid frames, long before the hits of the
  // candidate at 1500 are sent.
  rig::Rig r;
  rig::straight_roads(r);
  r.resync(kResync);
  for (int64_t x : {450, 460, 462, 463, 480, 500, 524, 600}) r.candidate(x, kRegion, 0);
  r.resync(650);
  r.candidate(660, kRegion, 0);  // N 620 before the load in 650: flagged
  r.candidate(700, kRegion, 0);
  rig::four_hits(r, 0, 1500 - 40);
  r.candidate(1500, kRegion, 0);

  r.run(509);
  equal("capture start", r.board().capture_start(510), true);
  r.run(519);
  r.board().core_reset(520, 4);
  step(r, 520, 1600);

  expect_answered(r, {{450, true}, {460, true}, {462, true}});
  int bad_idle = 0;
  for (int64_t y = 523; y < 527; ++y)
    if (!r.has(y) || r.at(y).bits() != reference::frame_bits(false, false, 0, {})) bad_idle++;
  equal("idle frames with tag 0 framed during the reset", bad_idle, 0);
  equal("candidate 480 in flight lost", r.has(540) && !r.at(540).valid, true);
  equal("candidate 500 in flight lost", r.has(560) && !r.at(560).valid, true);
  expect_answered(r, {{524, false}, {600, false}, {660, false}, {700, true}, {1500, true}});
  if (r.has(1560)) {
    const sf::OutputFrame& f = r.at(1560);
    equal("hand segment after relock position", f.segment[0].position, kHand.position);
    equal("hand segment after relock hits", f.segment[0].hits, kHand.hits);
    equal("hand segment after relock pass", f.segment[0].pass, kHand.pass);
  } else {
    check::fail("hand segment", "no frame in crossing 1560");
  }
  const sf::Counters& c = r.board().counters();
  equal("core counters restart: candidates since the reset", c.candidates, 5);
  equal("inner hits stored after the relock", c.stored[0], 4);

  // the reset comes before Z1 = 535, so no header is written
  sf::Snapshot snap = r.board().capture_stop(1600);
  bool unwritten = snap.words.size() >= 8;
  for (size_t i = 0; i < 8 && i < snap.words.size(); ++i) unwritten = unwritten && snap.words[i] == 0;
  equal("capture cut by the core reset before Z1, no header", unwritten, true);
}

TEST("reset", core_reset_offset_cleared) {
  // after the reset RS_OFFSET is 0 and no resynchronization has been seen,
  // so a candidate long after the release is still unprocessed
  rig::Rig r;
  r.resync(kResync);
  r.run(399);
  r.board().core_reset(400, 1);
  r.candidate(700, kRegion, 0);
  r.run(800);
  expect_answered(r, {{700, false}});
}

// ============================================================================
// Crossing-clock loss
// ============================================================================
TEST("reset", clock_loss_and_return) {
  // Clock lost in 600 to 609: no frame is sent in those crossings and the
  // core restarts with bx_count 0 in 610. The first captured word (610) is
  // answered at 670, unprocessed, and so is every candidate until the
  // resynchronization captured in 720. The candidate at 765 has N 725,
  // after the load at the end of 724, while 764 has N 724 and is still
  // flagged. The one at 1500 has its hits long after the links relock.
  rig::Rig r;
  rig::straight_roads(r);
  r.resync(kResync);
  r.candidate(500, kRegion, 0);
  r.candidate(580, kRegion, 0);
  r.candidate(610, kRegion, 0);
  r.candidate(611, kRegion, 0);
  r.candidate(700, kRegion, 0);
  r.resync(720);
  r.candidate(730, kRegion, 0);
  r.candidate(764, kRegion, 0);
  r.candidate(765, kRegion, 0);
  rig::four_hits(r, 0, 1500 - 40);
  r.candidate(1500, kRegion, 0);

  r.run(599);
  r.board().clock_loss(600, 10);
  step(r, 600, 1600);

  expect_answered(r, {{500, true}});
  int sent = 0;
  for (int64_t y = 600; y < 610; ++y) sent += r.has(y);
  equal("no frames while the clock is lost", sent, 0);
  equal("candidate 580 in flight lost", r.has(640) && !r.at(640).valid, true);
  expect_answered(r, {{610, false}, {611, false}, {700, false}, {730, false}, {764, false}, {765, true}, {1500, true}});
  if (r.has(1560)) {
    const sf::OutputFrame& f = r.at(1560);
    equal("hand segment after relock position", f.segment[0].position, kHand.position);
    equal("hand segment after relock angle", f.segment[0].angle, kHand.angle);
    equal("hand segment after relock hits", f.segment[0].hits, kHand.hits);
  } else {
    check::fail("hand segment", "no frame in crossing 1560");
  }
  int answered = 0;
  for (int64_t y = 610; y <= 1600; ++y) answered += r.has(y);
  equal("one frame per crossing after the return", answered, 1600 - 610 + 1);
}

TEST("reset", clock_loss_register_file) {
  // The register file keeps working while the clock is lost, so a
  // processing-register write in the configure state is accepted there and
  // the core loads it with its copies after the return (specification
  // section 8.4). The model has no entry point for the refused table writes.
  rig::Rig r;
  r.run(99);
  equal("RUN 0", r.board().host_run(100, false), true);
  r.run(199);
  sf::Registers changed = r.registers;
  changed.max_remove = 1;
  equal("write accepted in configure", r.board().host_write(199, changed), true);
  r.board().clock_loss(200, 10);
  r.run(205);
  changed.max_remove = 0;
  changed.close = 34;
  equal("bad value refused while the clock is lost", r.board().host_write(205, changed), false);
  changed.close = 32;
  equal("write accepted while the clock is lost", r.board().host_write(205, changed), true);
  step(r, 206, 300);
  equal("value kept after the return", r.board().registers().max_remove, 0);
  equal("configure state kept", r.board().configure_state(300), true);
}

// ============================================================================
// Run granularity
// ============================================================================
TEST("reset", run_granularity) {
  // The frames of a run must not depend on how far each call of run_until
  // reaches. Link frames are given in order ahead of the run, and the
  // board is stepped one crossing at a time or in one call after a core
  // reset in 520 and a clock loss in 2000.
  auto build = [](rig::Rig& r) {
    rig::straight_roads(r);
    r.resync(kResync);
    r.resync(650);
    rig::four_hits(r, 0, 900 - 40);
    r.candidate(900, kRegion, 0);
    r.resync(2300);
    rig::four_hits(r, 1, 2500 - 40);
    r.candidate(2500, kRegion, 0);
  };
  rig::Rig stepped, chunked;
  build(stepped);
  build(chunked);
  stepped.run(519);
  chunked.run(519);
  stepped.board().core_reset(520, 4);
  chunked.board().core_reset(520, 4);
  step(stepped, 520, 1999);
  chunked.run(1999);
  stepped.board().clock_loss(2000, 8);
  chunked.board().clock_loss(2000, 8);
  step(stepped, 2000, 2600);
  chunked.run(2600);

  int differ = 0;
  for (const auto& [crossing, frame] : stepped.frames)
    if (!chunked.has(crossing) || !(chunked.at(crossing) == frame)) {
      if (differ++ < 3)
        std::printf("  crossing %lld: stepped hits %d, one call hits %d\n", (long long)crossing,
                    frame.segment[0].hits + frame.segment[1].hits,
                    chunked.has(crossing) ? chunked.at(crossing).segment[0].hits + chunked.at(crossing).segment[1].hits
                                          : -1);
    }
  equal("same frames", differ, 0);
  equal("same number of frames", chunked.frames.size(), stepped.frames.size());
  equal("stepped: hand segment after the core reset", stepped.has(960) ? stepped.at(960).segment[0].hits : -1, 4);
  equal("one call: hand segment after the core reset", chunked.has(960) ? chunked.at(960).segment[0].hits : -1, 4);
  equal("stepped: hand segment after the clock loss", stepped.has(2560) ? stepped.at(2560).segment[1].hits : -1, 4);
  equal("one call: hand segment after the clock loss", chunked.has(2560) ? chunked.at(2560).segment[1].hits : -1, 4);
}
