// ============================================================================
// test_snapshot.cpp
// Snapshot capture words, header, replay and comparison
// ============================================================================
#include <algorithm>
#include <map>
#include <random>
#include <set>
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
constexpr int kK = 40;

// threads by the allocation rule: lowest idle at S = A + L - 35, busy 16
struct Threads {
  std::array<int64_t, 4> busy_until{{-1000, -1000, -1000, -1000}};
  int allocate(int64_t start) {
    for (int t = 0; t < 4; ++t)
      if (busy_until[t] < start) {
        busy_until[t] = start + 15;
        return t;
      }
    return -1;
  }
  std::array<int, 4> remaining(int64_t crossing) const {
    std::array<int, 4> left{};
    for (int t = 0; t < 4; ++t) left[t] = busy_until[t] >= crossing ? int(busy_until[t] + 1 - crossing) : 0;
    return left;
  }
};

}  // namespace

// ============================================================================
// Capture word formats
// ============================================================================
TEST("capture", hand_words) {
  // hit: link 5, tube 419 = 0x1A3 << 23 = 0xD1800000, rel -3 = 0x7D << 16,
  // le_fine 17 << 11 = 0x8800, width 40 << 5 = 0x500, delta 9
  equal("hit", reference::hit_capture(5, 419, -3, 17, 40, 9), 0x5D1FD8D09ull);
  // seed: code 12, candidate, tag 0xA7 << 22, region 0x3C << 14, curv -5 =
  // 0x3B << 8, delta 31
  equal("seed", reference::seed_capture(0, 0xA7, 0x3C, -5, 31), 0xC29CF3B1Full);
  // output: processed, tag 0x5A, delta 6; segments 0xAFC9 (10, -2, 4, pass),
  // empty, 0x2007F0 (-512, 63, 8)
  auto out = reference::output_capture(true, 0x5A, {reference::Segment{10, -2, 4, true}, reference::Segment{},
                                                    reference::Segment{-512, 63, 8, false}},
                                       6);
  equal("output station 0", out[0], 0xD2180AFC9ull);
  equal("output station 1", out[1], 0xD56800000ull);
  equal("output station 2", out[2], 0xD802007F0ull);
  // marker: bx_count 0xABC in 12:1, phase 1
  equal("marker", reference::marker_capture(0xABC, 1), 0xE00001579ull);
  // header: Z0 626 = 0x272, Z1 651 = 0x28B; RS_OFFSET 300, seen, 66
  // crossings; occupancy 8 9 10 11; last 999 with capture complete; 1234
  reference::Header h;
  h.z0 = 626;
  h.z1 = 651;
  h.rs_offset = 300;
  h.rs_seen = true;
  h.since_change = 66;
  h.occupancy = {8, 9, 10, 11};
  h.last_crossing = 999;
  h.status = 1;
  h.words = 1234;
  auto header = reference::header_words(h);
  equal("header 0", header[0], 0xF0272028Bull);
  equal("header 1", header[1], 0xF112CC200ull);
  equal("header 2", header[2], 0xF2005A928ull);
  equal("header 3", header[3], 0xF300013E7ull);
  equal("header 4", header[4], 0xF400004D2ull);
  equal("header 7", header[7], 0xF70000000ull);
  h.since_change = 400;
  equal("since change saturates at 127", reference::field(reference::header_words(h)[1], 14, 8), 127);
}

TEST("capture", stream_decoder) {
  // a marker sets the cycle of the next word, which carries delta 0;
  // deltas add; the decoder refuses a marker followed by a nonzero delta
  std::vector<uint64_t> words = {reference::marker_capture(100, 1), reference::hit_capture(3, 1, 0, 0, 0, 0),
                                 reference::seed_capture(0, 1, 2, 3, 5)};
  auto out = reference::output_capture(false, 9, {}, 0);
  words.insert(words.end(), out.begin(), out.end());
  std::vector<reference::Timed> timed;
  std::string error;
  equal("decodes", reference::decode_stream(words, 0, &timed, &error), true);
  equal("three timed words", timed.size(), 3);
  if (timed.size() == 3) {
    equal("hit at 201", timed[0].cycle, 201);
    equal("seed at 206", timed[1].cycle, 206);
    equal("output at 206", timed[2].cycle, 206);
  }
  words[1] = reference::hit_capture(3, 1, 0, 0, 0, 4);
  timed.clear();
  equal("delta after marker refused", reference::decode_stream(words, 0, &timed, &error), false);
}

// ============================================================================
// Capture stream of a small run
// ============================================================================
namespace {

// Z0 626, Z1 651, stop in 760. RS_DELAY 7 and a resynchronization in 560
// give RS_OFFSET 567, LINK_OFFSET of link 5 is 1000.
constexpr int64_t kStreamZ0 = 626;
constexpr int64_t kStreamZ1 = kStreamZ0 + kL - 35;
constexpr int64_t kStreamStop = 760;

struct StreamRun {
  rig::Rig r;
  sf::Snapshot snap;
  int64_t hand_cycle = 0;
};

void stream_run(StreamRun& run) {
  rig::Rig& r = run.r;
  r.registers.rs_delay = 7;
  r.registers.link_offset[5] = 1000;
  rig::straight_roads(r);
  r.resync(560);

  // threads of candidates 615 and 617 start in 640 and 642; the frame of
  // 617 is framed in 674, so nothing is captured from cycle 1350 to 1383
  r.candidate(615, kRegion, 0);
  r.candidate(617, kRegion, 0);
  r.candidate(640, kRegion, -3);
  r.sector(650, reference::sector_word(1, r.tag_of(650), kRegion, 0) ^ 0x100u);
  r.sector(655, reference::sector_word(3, r.tag_of(655), 0, 0));
  r.candidate(700, 200, 31);
  // seen in 762, after the stop, and captured all the same
  r.candidate(758, kRegion, 0);

  // the hand-worked hit: link 5 tube 7, t0 40 fine, slot 680 fine 12 gives
  // a local leading edge of 680 * 32 + 12 + 40 = 681 crossings and 20 fine,
  // le_bx 681 - 1000 - 567 = 3210 modulo 4096; frame 160 of link 5 reaches
  // the store in cycle 1384, crossing 692, so rel = 692 - 681 = 11
  r.tube(5, 7, 2, 120000, 40);
  run.hand_cycle = r.hit(5, 7, 680, 12, 2 * 688);

  // hits before Z1 and accepted, an early one and a late one
  for (int link : {0, 4, 8}) r.tube(link, 3, 1, 99000, 0);
  r.hit(0, 3, 640, 5, 2 * 642);
  r.hit(4, 3, 645, 6, 2 * 650);
  r.hit(8, 3, 660, 7, 2 * 660);
  r.hit(0, 3, 700, 8, 2 * 720);
  r.hit(4, 3, 720, 9, 2 * 700);  // d < -8, early
  r.hit(8, 3, 680, 10, 2 * 720);  // d >= CLOSE, late
  r.hit(4, 3, 725, 11, 2 * 725);
  r.hit(8, 3, 725, 12, 2 * 725);

  r.run(kStreamZ0 - 1);
  equal("capture start accepted", r.board().capture_start(kStreamZ0), true);
  r.run(kStreamStop);
  r.feed(kStreamStop + 80);
  run.snap = r.board().capture_stop(kStreamStop);
  r.run(kStreamStop + 80);
}

}  // namespace

TEST("capture", header_words) {
  StreamRun run;
  stream_run(run);
  const std::vector<uint64_t>& w = run.snap.words;
  if (w.size() < 8) {
    check::fail("header words", "record shorter than its header");
    return;
  }
  // Z0 626 = 0x272, Z1 651 = 0x28B
  equal("word 0", w[0], 0xF0272028Bull);
  // RS_OFFSET 567 = 0x237, seen, loaded in 560 + 4, so 626 - 564 = 62
  // crossings since the change
  equal("word 1", w[1], 0xF1237BE00ull);
  // threads 0 and 1 busy to 655 and 657: 5 and 7 crossings left at 651
  equal("word 2", w[2], 0xF200000E5ull);
  uint64_t last = reference::field(w[3], 11, 0);
  equal("word 3 last crossing 759 or 760", last == 759 || last == 760, true);
  equal("word 3 index", reference::field(w[3], 35, 28), 0xF3);
  equal("word 3 no overflow, abort or replay bits", reference::field(w[3], 16, 13), 0);
  equal("word 3 unused bits", reference::field(w[3], 27, 17), 0);
  equal("word 4 counts the words after the header", w[4], reference::header_capture(4, uint32_t(w.size() - 8)));
  for (int k = 5; k < 8; ++k)
    equal("word " + std::to_string(k), w[k], reference::header_capture(k, 0));
}

TEST("capture", stream_words) {
  StreamRun run;
  stream_run(run);
  rig::Rig& r = run.r;
  const std::vector<uint64_t>& words = run.snap.words;
  std::vector<uint64_t> body(words.begin() + std::min<size_t>(8, words.size()), words.end());
  std::vector<reference::Timed> timed;
  std::string error;
  // a first word without a marker counts from phase 0 of Z0
  bool decoded = reference::decode_stream(body, 2 * kStreamZ0, &timed, &error);
  if (!decoded) std::printf("  %s\n", error.c_str());
  equal("stream decodes", decoded, true);

  // the hand-worked hit word, first after a gap of more than 31 cycles
  equal("hand hit arrives in cycle 1384", run.hand_cycle, 1384);
  bool found = false;
  for (size_t i = 0; i < body.size(); ++i)
    if (body[i] == 0x5038BA0E0ull) {
      found = true;
      equal("hand hit follows a marker", i > 0 && (body[i - 1] >> 32) == 14, true);
      if (i > 0) equal("marker of the hand hit", body[i - 1], reference::marker_capture(692, 0));
    }
  equal("hand hit word 0x5038BA0E0 present", found, true);

  // expected hits: accepted at presentation in Z1 or later, before the stop
  std::vector<std::pair<int64_t, uint64_t>> want_hits;
  for (const auto& sent : r.sent_hits) {
    int64_t a = sent.cycle / 2;
    if (a < kStreamZ1 || a >= kStreamStop) continue;
    reference::HitFields h = reference::hit_fields(sent.word);
    int t0 = int(r.tables.tubemap[sent.link][h.tube] & 0x1FF);
    int64_t offset = r.registers.link_offset[sent.link] + 567;
    int64_t corrected = ((int64_t(h.le_bx) << 5 | h.le_fine) - t0) & 0x1FFFF;
    int64_t slot = ((corrected >> 5) + offset) & 4095;
    int64_t d = reference::sign_extend(uint64_t(a - slot), 12);
    if (d < -8 || d >= r.registers.close) continue;
    int rel = int(reference::sign_extend(uint64_t(a - h.le_bx - offset), 12));
    want_hits.push_back({sent.cycle, reference::hit_capture(sent.link, h.tube, rel, h.le_fine, h.width, 0)});
  }
  std::sort(want_hits.begin(), want_hits.end());
  std::vector<std::pair<int64_t, uint64_t>> got_hits;
  std::vector<const reference::Timed*> seeds, outputs;
  for (const auto& t : timed) {
    if (t.code < 12) got_hits.push_back({t.cycle, t.word & ~uint64_t(31)});
    else if (t.code == 12) seeds.push_back(&t);
    else outputs.push_back(&t);
  }
  equal("hit words", got_hits.size(), want_hits.size());
  int hit_mismatch = 0;
  for (size_t i = 0; i < std::min(got_hits.size(), want_hits.size()); ++i)
    if (got_hits[i] != want_hits[i]) {
      if (hit_mismatch++ < 3)
        std::printf("  hit %zu: cycle %lld word %09llx, want cycle %lld word %09llx\n", i,
                    (long long)got_hits[i].first, (unsigned long long)got_hits[i].second,
                    (long long)want_hits[i].first, (unsigned long long)want_hits[i].second);
    }
  equal("hit words and cycles", hit_mismatch, 0);

  // seeds of every word other than a good idle one, A from Z0 to the last
  // crossing, phase 0 of crossing A + 4, cycle 2A + 8
  struct WantSeed {
    int64_t cycle;
    uint64_t word;
  };
  std::vector<WantSeed> want_seeds = {
      {2 * 640 + 8, reference::seed_capture(0, 640 & 255, kRegion, -3, 0)},
      {2 * 650 + 8, reference::seed_capture(2, 650 & 255, 0, 0, 0)},
      {2 * 655 + 8, reference::seed_capture(2, 655 & 255, 0, 0, 0)},
      {2 * 700 + 8, reference::seed_capture(0, 700 & 255, 200, 31, 0)},
      {2 * 758 + 8, reference::seed_capture(0, 758 & 255, kRegion, 0, 0)},
  };
  equal("seed words", seeds.size(), want_seeds.size());
  for (size_t i = 0; i < std::min(seeds.size(), want_seeds.size()); ++i) {
    std::string label = "seed " + std::to_string(i);
    equal(label + " cycle", seeds[i]->cycle, want_seeds[i].cycle);
    uint64_t kind_tag = seeds[i]->word & ~uint64_t(31);
    if (reference::field(want_seeds[i].word, 31, 30) == 2) kind_tag &= ~uint64_t(0x3FFF00);
    equal(label + " word", kind_tag, want_seeds[i].word);
  }

  // three words for every candidate frame, framed in crossing A + L - 3
  // from Z1 on: A 615, 617, 640, 650, 655, 700
  const int64_t candidates[] = {615, 617, 640, 650, 655, 700};
  equal("output words", outputs.size(), 6);
  for (size_t i = 0; i < std::min<size_t>(outputs.size(), 6); ++i) {
    int64_t a = candidates[i];
    std::string label = "output A " + std::to_string(a);
    const sf::OutputFrame& f = r.at(a + kL);
    std::array<reference::Segment, 3> segments = {rig::segment(f.segment[0]), rig::segment(f.segment[1]),
                                                  rig::segment(f.segment[2])};
    auto want = reference::output_capture(f.processed, f.tag, segments, 0);
    equal(label + " crossing", outputs[i]->cycle / 2, a + kL - 3);
    equal(label + " station 0", outputs[i]->word & ~(uint64_t(31) << 22), want[0]);
    equal(label + " station 1", outputs[i]->rest[0], want[1]);
    equal(label + " station 2", outputs[i]->rest[1], want[2]);
  }
  equal("CRC error candidate unprocessed", r.at(650 + kL).processed, false);
  equal("candidate 640 processed", r.at(640 + kL).processed, true);

  // markers only ahead of a gap of more than 31 cycles, and order inside
  // one cycle: hits by link, seed, output
  int bad_markers = 0, bad_order = 0;
  int64_t previous = -1;
  int previous_code = -1;
  size_t k = 0;
  for (size_t i = 0; i < body.size() && k < timed.size(); ++i) {
    int code = int(body[i] >> 32);
    if (code == 14) {
      if (previous >= 0 && timed[k].cycle - previous <= 31) bad_markers++;
      continue;
    }
    if (timed[k].cycle == previous && code < previous_code) bad_order++;
    if (timed[k].cycle == previous && code == previous_code && code < 12) bad_order++;
    previous = timed[k].cycle;
    previous_code = code;
    if (code == 13) i += 2;
    ++k;
  }
  equal("markers only after long gaps", bad_markers, 0);
  equal("order inside a cycle", bad_order, 0);
}

TEST("capture", start_refusals) {
  // refused in the first 128 crossings of the running state, which runs
  // from crossing 0 after reset, and while a capture is active
  rig::Rig r;
  r.run(126);
  equal("start in crossing 127 refused", r.board().capture_start(127), false);
  r.run(127);
  equal("start in crossing 128 accepted", r.board().capture_start(128), true);
  r.run(139);
  equal("second start refused while active", r.board().capture_start(140), false);
  r.run(200);
  r.feed(249);
  sf::Snapshot snap = r.board().capture_stop(200);
  equal("record has its header", snap.words.size() >= 8, true);
  equal("header decodes", snap.decode(), true);
  equal("Z0", snap.z0, 128);
  equal("Z1 = Z0 + L - 35", snap.z1, 153);
  equal("no resynchronization seen", snap.rs_seen, false);
  equal("no change gives 127", snap.rs_since, 127);
  // RS_OFFSET 0, not seen, 127 in bits 14:8
  equal("header word 1", snap.words.size() > 1 ? snap.words[1] : 0, 0xF10007F00ull);
  r.run(249);
  equal("RUN 0", r.board().host_run(250, false), true);
  r.run(319);
  equal("start refused in configure", r.board().capture_start(320), false);
}

TEST("capture", resets_end_without_words_3_and_4) {
  // A capture of 40 crossings from Z0 = 300 (Z1 325, last 364) with a
  // candidate in every crossing. Its seed tail runs to 368. A core reset in
  // 366 keeps the seeds of 361 and 362, seen in 365 and 366 less one, and
  // an SRAM reset in 340 cuts the capture with the header of Z1.
  auto capture = [](int64_t core, int64_t sram) {
    rig::Rig r;
    r.resync(kResync);
    for (int64_t x = 290; x < 380; ++x) r.candidate(x, kRegion, 0);
    r.board().registers().capture_crossings = 40;
    r.run(298);
    r.board().capture_start(300);
    if (core > 0) r.board().core_reset(core, 4);
    if (sram > 0) r.board().sram_reset(sram);
    r.feed(400);
    sf::Snapshot snap = r.board().capture_stop(364);
    std::set<int64_t> seeds;
    int64_t cycle = 2 * 300;
    for (size_t i = 8; i < snap.words.size(); ++i) {
      int code = int(snap.words[i] >> 32);
      cycle += code == sf::kCodeOutput ? int((snap.words[i] >> 22) & 31) : int(snap.words[i] & 31);
      if (code == sf::kCodeSeed) seeds.insert(cycle / 2 - sf::kCaptureC);
      if (code == sf::kCodeOutput) i += 2;
    }
    return std::make_pair(snap, seeds);
  };

  auto [whole, whole_seeds] = capture(0, 0);
  equal("words 3 and 4 written after the seed tail", whole.words.size() > 8 && (whole.words[3] >> 12 & 31) == 1 &&
                                                          (whole.words[4] & 0x1FFFFF) == whole.words.size() - 8,
        true);
  equal("seed words of Z0 to the last crossing", whole_seeds.size() == 65 && *whole_seeds.begin() == 300 &&
                                                     *whole_seeds.rbegin() == 364,
        true);

  auto [tail, tail_seeds] = capture(366, 0);
  equal("core reset in the tail: word 3 as written at Z1", tail.words.size() > 8 ? tail.words[3] : 0, 0xF30000000ull);
  equal("core reset in the tail: word 4 as written at Z1", tail.words.size() > 8 ? tail.words[4] : 0, 0xF40000000ull);
  equal("core reset in the tail: header words 0 and 1 kept", tail.words.size() > 8 && tail.words[0] == whole.words[0] &&
                                                                 tail.words[1] == whole.words[1],
        true);
  equal("core reset in the tail: seeds up to the one seen in 365",
        !tail_seeds.empty() ? *tail_seeds.rbegin() : 0, 361);

  auto [cut, cut_seeds] = capture(0, 340);
  equal("SRAM reset: word 2 kept, words 3 and 4 as written at Z1",
        cut.words.size() > 8 && cut.words[2] == whole.words[2] && cut.words[3] == 0xF30000000ull &&
            cut.words[4] == 0xF40000000ull,
        true);
  equal("SRAM reset: seeds up to the one seen in 339", !cut_seeds.empty() ? *cut_seeds.rbegin() : 0, 335);
}

// ============================================================================
// Replay and comparison
// ============================================================================
namespace {

// A loaded board whose seed capture starts at Z0 = 626, so hit capture
// starts at Z1 = Z0 + L - 35 = 651. Candidates in every crossing from 618
// to 625 hold all four threads at Z1 (started 643 to 646). Dense puts a
// candidate in every crossing from 596 to 799, so the allocation pattern
// set before the capture runs through every compared candidate.
constexpr int64_t kZ0 = 626;
constexpr int64_t kZ1 = kZ0 + kL - 35;
constexpr int64_t kStop = 1000;

struct Loaded {
  rig::Rig r;
  std::vector<int64_t> candidates;
  sf::Snapshot snap;
};

void loaded(Loaded& run, bool dense) {
  rig::Rig& r = run.r;
  rig::straight_roads(r);
  r.resync(kResync);
  std::mt19937 random(4);
  for (int link = 0; link < 12; ++link)
    for (int t = 0; t < 8; ++t) r.tube(link, t, t, 99000 + 300 * t);
  for (int64_t x = 400; x < 900; ++x)
    if (random() % 3 == 0 || (x >= (dense ? 596 : 618) && x < (dense ? 800 : kZ0))) {
      r.candidate(x, kRegion, int(random() % 64) - 32);
      run.candidates.push_back(x);
    }
  // hits arrive 0 to 19 crossings after their slot, never early
  for (int i = 0; i < 900; ++i) {
    int link = int(random() % 12);
    int64_t slot = 300 + int(random() % 560);
    r.hit(link, int(random() % 8), slot, int(random() % 32), 2 * (slot + int(random() % 20)));
  }
  r.run(kZ0 - 1);
  equal("capture start accepted", r.board().capture_start(kZ0), true);
  r.run(kStop);
  r.feed(kStop + 80);
  run.snap = r.board().capture_stop(kStop);
  r.run(kStop + 80);
}

// every live candidate against the allocation rule
void expect_allocation(Loaded& run) {
  Threads threads;
  int wrong = 0;
  for (int64_t x : run.candidates) {
    bool got = threads.allocate(x + kL - 35) >= 0;
    if (run.r.at(x + kL).processed != got) wrong++;
  }
  equal("live processed flags follow the allocation rule", wrong, 0);
}

// compared set of specification section 10.4: A - K >= Z1 + 10 and A + L
// at or before the last captured crossing (candidates end at 899)
constexpr int kMargin = 10;

std::set<int64_t> compared_set(const Loaded& run) {
  std::set<int64_t> out;
  for (int64_t x : run.candidates)
    if (x - kK >= kZ1 + kMargin && x + kL < kStop) out.insert(x + kL);
  return out;
}

void expect_replay(Loaded& run, const std::string& label) {
  int mismatches = -1, compared = -1;
  auto replayed = sf::Board::replay(run.snap, run.r.registers, run.r.tables, &mismatches, true, &compared);
  equal(label + " mismatches with preload", mismatches, 0);
  equal(label + " COMPARED equals the frames returned", compared, int(replayed.size()));
  std::set<int64_t> got;
  int differ = 0;
  for (auto& [crossing, frame] : replayed) {
    got.insert(crossing);
    if (!run.r.has(crossing) || !(run.r.at(crossing) == frame)) differ++;
  }
  std::set<int64_t> want = compared_set(run);
  equal(label + " compared candidates", got.size(), want.size());
  equal(label + " first compared output A = Z1 + K", got.empty() ? -1 : *got.begin(),
        want.empty() ? -2 : *want.begin());
  equal(label + " compared set", got == want, true);
  equal(label + " replayed frames equal live frames", differ, 0);
}

}  // namespace

TEST("snapshot", replay_reproduces_outputs) {
  Loaded run;
  loaded(run, false);
  equal("outputs recorded", run.snap.outputs.size() > 50, true);
  expect_allocation(run);
  expect_replay(run, "replay");

  // one recorded position bit of a compared candidate flipped in memory
  std::vector<reference::Timed> timed;
  std::string error;
  reference::decode_stream(std::vector<uint64_t>(run.snap.words.begin() + 8, run.snap.words.end()), 2 * kZ0,
                           &timed, &error);
  std::set<int64_t> compared = compared_set(run);
  std::vector<size_t> candidates;
  for (const auto& t : timed)
    if (t.code == reference::kCodeOutput && compared.count(t.cycle / 2 + 3)) candidates.push_back(t.index);
  equal("compared outputs found in the stream", candidates.size(), compared.size());
  if (candidates.empty()) return;
  sf::Snapshot tampered = run.snap;
  tampered.words[8 + candidates[candidates.size() / 2]] ^= 1ull << 12;
  int after_tamper = -1;
  sf::Board::replay(tampered, run.r.registers, run.r.tables, &after_tamper, true);
  equal("a changed record is caught", after_tamper, 1);
}

TEST("snapshot", replay_with_threads_saturated) {
  // candidates captured from Z0 to Z1 start their threads inside the hit
  // capture; with every crossing holding a candidate their allocation and
  // the preloaded occupancy decide which later candidates find a thread
  Loaded run;
  loaded(run, true);
  expect_allocation(run);

  // occupancy at Z1 of the threads started by seeds before Z0
  Threads threads;
  for (int64_t x : run.candidates)
    if (x < kZ0) threads.allocate(x + kL - 35);
  auto occupancy = threads.remaining(kZ1);
  reference::Header h;
  h.occupancy = occupancy;
  equal("header occupancy at Z1", run.snap.words.size() > 2 ? run.snap.words[2] : 0, reference::header_words(h)[2]);
  std::printf("  occupancy at Z1 by the rule %d %d %d %d\n", occupancy[0], occupancy[1], occupancy[2],
              occupancy[3]);

  expect_replay(run, "replay");
  int without = -1;
  sf::Board::replay(run.snap, run.r.registers, run.r.tables, &without, false);
  std::printf("  mismatches without preload %d\n", without);
  equal("mismatches without preload", without > 0, true);
}

TEST("snapshot", early_hits_and_compare_margin) {
  // A hit can be presented 8 crossings before its slot. The candidate with
  // N = Z1 has an inner hit presented in Z1 - 2, which is stored live but
  // not captured, so it is not compared. The candidate with N = Z1 + 10,
  // the first compared, has a middle hit presented 8 crossings early in
  // Z1 + 5, which is captured, and replay reproduces its frame.
  rig::Rig r;
  rig::straight_roads(r);
  r.resync(kResync);
  const int64_t y[4] = {100374, 100258, 100167, 100457};
  const int td[4] = {300, 200, 100, 400};
  struct Early {
    int station;
    int64_t window;
    int layer;
    int64_t arrival;
  };
  const Early cases[2] = {{0, kZ1, 1, kZ1 - 2}, {1, kZ1 + kMargin, 2, kZ1 + 5}};
  for (const Early& e : cases) {
    for (int layer = 0; layer < 4; ++layer) {
      int link = 4 * e.station + layer;
      int64_t slot = e.window + td[layer] / 32;
      int64_t cycle = 2 * (slot + 1);
      if (layer == e.layer) {
        // the link's frame grid is shifted until a frame reaches the store
        // in the wanted crossing
        for (int offset = 0; offset < 34; ++offset) {
          r.bit_offset[link] = offset;
          if (r.arrival_cycle(link, r.first_frame_arriving(link, 2 * e.arrival)) < 2 * e.arrival + 2) break;
        }
        cycle = 2 * e.arrival;
      }
      r.tube(link, 10 + layer, layer, y[layer], 0);
      int64_t arrival = r.hit(link, 10 + layer, slot, td[layer] % 32, cycle);
      if (layer == e.layer)
        equal("station " + std::to_string(e.station) + " hit presented 8 crossings early", arrival / 2 - slot, -8);
    }
    r.candidate(e.window + kK, kRegion, 0);
  }
  r.run(kZ0 - 1);
  equal("capture start accepted", r.board().capture_start(kZ0), true);
  int64_t stop = kZ1 + kMargin + kK + kL + 5;
  r.run(stop);
  r.feed(stop + sf::kCaptureC);
  sf::Snapshot snap = r.board().capture_stop(stop);
  equal("live inner segment of N = Z1", r.at(kZ1 + kK + kL).segment[0].hits, 4);
  equal("live middle segment of N = Z1 + 10", r.at(kZ1 + kMargin + kK + kL).segment[1].hits, 4);
  int inner = 0, middle = 0;
  for (size_t i = 8; i < snap.words.size(); ++i) {
    int code = int(snap.words[i] >> 32);
    inner += code < 4;
    middle += code >= 4 && code < 8;
  }
  equal("inner hit before Z1 not captured", inner, 3);
  equal("middle hits all captured", middle, 4);
  int mismatches = -1, compared = -1;
  auto replayed = sf::Board::replay(snap, r.registers, r.tables, &mismatches, true, &compared);
  equal("only N = Z1 + 10 compared", replayed.size(), 1);
  if (!replayed.empty()) equal("compared output crossing", replayed[0].first, kZ1 + kMargin + kK + kL);
  equal("compared count", compared, 1);
  equal("replay reproduces the recorded output", mismatches, 0);
}
