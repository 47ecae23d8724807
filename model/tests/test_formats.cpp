// ============================================================================
// test_formats.cpp
// CRCs, sector word and output frame formats
// ============================================================================
#include <random>
#include <string>

#include "check.hpp"
#include "reference.hpp"
#include "sf_model.hpp"

using check::equal;
using check::truth;

namespace {

uint64_t ascii(const std::string& text) {
  uint64_t value = 0;
  for (char c : text) value = (value << 8) | uint8_t(c);
  return value;
}

std::vector<int> ascii_bits(const std::string& text) {
  reference::Bits b;
  for (char c : text) b.add(uint8_t(c), 8);
  return b.bits;
}

}  // namespace

// ============================================================================
// CRC-8 and CRC-16
// ============================================================================
TEST("crc", crc8_reference_check_value) {
  // CRC-8/SMBUS check value of "123456789"
  equal("reference 123456789", reference::crc8_bits(ascii_bits("123456789")), 0xF4);
}

TEST("crc", crc8_hand_vectors) {
  // x^8 mod (x^8+x^2+x+1) = 0x07, x^9 = 0x0E, x^15 = 0x89
  equal("0x01 8 bits", sf::crc8(0x01, 8), 0x07);
  equal("0x02 8 bits", sf::crc8(0x02, 8), 0x0E);
  equal("0x80 8 bits", sf::crc8(0x80, 8), 0x89);
  equal("zero 24 bits", sf::crc8(0, 24), 0x00);
  equal("reference 0x80", reference::crc8_value(0x80, 8), 0x89);
}

TEST("crc", crc8_long_chained) {
  // "123456789" as 64 bits then 8 bits through the running form
  uint8_t crc = sf::crc8(ascii("12345678"), 64);
  equal("chained 123456789", sf::crc8_update(crc, '9', 8), 0xF4);
  equal("64 bits against reference", sf::crc8(ascii("12345678"), 64),
        reference::crc8_value(ascii("12345678"), 64));
}

TEST("crc", crc8_random_against_reference) {
  std::mt19937_64 random(11);
  int mismatches = 0;
  for (int i = 0; i < 2000; ++i) {
    int bits = 1 + int(random() % 64);
    uint64_t data = random() & (bits == 64 ? ~0ull : ((1ull << bits) - 1));
    if (sf::crc8(data, bits) != reference::crc8_value(data, bits)) mismatches++;
  }
  equal("mismatches in 2000", mismatches, 0);
}

TEST("crc", crc8_sector_word) {
  // upper 24 bits 0x000001 give x^8 mod P = 0x07, 0x800000 gives x^31 = 0x0B
  equal("curv 1", sf::sector_word(0, 0, 0, 1), 0x00000107u);
  equal("curv 2", sf::sector_word(0, 0, 0, 2), 0x0000020Eu);
  equal("resync tag 0", sf::sector_word(2, 0, 0, 0), 0x8000000Bu);
  equal("reference resync", reference::sector_word(2, 0, 0, 0), 0x8000000Bu);
  uint32_t word = sf::sector_word(1, 0x5A, 0x3C, -5);
  equal("mixed word", word, reference::sector_word(1, 0x5A, 0x3C, -5));
  equal("crc over 31:8", word & 0xFF, sf::crc8(word >> 8, 24));
}

TEST("crc", crc16_reference_check_value) {
  // CRC-16/CCITT-FALSE check value of "123456789"
  equal("reference 123456789", reference::crc16_bits(ascii_bits("123456789")), 0x29B1);
}

TEST("crc", crc16_hit_payloads) {
  equal("no words", sf::crc16({}), 0xFFFF);
  equal("one zero word", sf::crc16({0}), reference::crc16_words({0}));
  std::vector<uint32_t> words = {0x31323334, 0x35363738};
  equal("12345678", sf::crc16(words), reference::crc16_words(words));
  uint16_t running = 0xFFFF;
  for (uint32_t w : words) running = sf::crc16_update(running, w);
  equal("running form", running, reference::crc16_words(words));
  std::mt19937 random(5);
  int mismatches = 0;
  for (int i = 0; i < 500; ++i) {
    std::vector<uint32_t> list(random() % 9);
    for (auto& w : list) w = random();
    if (sf::crc16(list) != reference::crc16_words(list)) mismatches++;
  }
  equal("random lists", mismatches, 0);
}

// ============================================================================
// Output frame
// ============================================================================
TEST("frame", segment_fields) {
  sf::Segment s;
  s.position = -1;
  s.angle = 5;
  s.hits = 8;
  s.pass = true;
  // -1 in 10 bits at 21:12, 5 at 11:5, 8 at 4:1, pass at 0
  equal("pack", s.pack(), (0x3FFu << 12) | (5u << 5) | (8u << 1) | 1u);
  sf::Segment limits;
  limits.position = -512;
  limits.angle = 63;
  limits.hits = 3;
  equal("pack limits", limits.pack(), (0x200u << 12) | (0x3Fu << 5) | (3u << 1));
  sf::Segment back = sf::Segment::unpack((0x200u << 12) | (0x40u << 5) | (3u << 1) | 1u);
  equal("unpack position", back.position, -512);
  equal("unpack angle", back.angle, -64);
  equal("unpack hits", back.hits, 3);
  equal("unpack pass", back.pass, true);
}

TEST("frame", field_positions) {
  sf::OutputFrame f;
  f.valid = true;
  f.processed = false;
  f.tag = 0xA5;
  f.segment[0].position = 300;
  f.segment[0].angle = -7;
  f.segment[0].hits = 5;
  f.segment[0].pass = true;
  f.segment[1].position = -2;
  f.segment[1].hits = 3;
  f.segment[2].angle = 1;
  f.segment[2].hits = 4;
  auto bits = f.bits();
  equal("valid bit 83", reference::frame_bit(bits, 83), 1);
  equal("processed bit 82", reference::frame_bit(bits, 82), 0);
  equal("tag 81:74", reference::frame_field(bits, 81, 74), 0xA5);
  equal("seg0 73:52", reference::frame_field(bits, 73, 52),
        (300u << 12) | ((-7 & 0x7F) << 5) | (5u << 1) | 1u);
  equal("seg1 51:30", reference::frame_field(bits, 51, 30), (0x3FEu << 12) | (3u << 1));
  equal("seg2 29:8", reference::frame_field(bits, 29, 8), (1u << 5) | (4u << 1));
  equal("crc 7:0", reference::frame_field(bits, 7, 0), reference::frame_field(
        reference::frame_bits(true, false, 0xA5, {reference::Segment{300, -7, 5, true},
                                                  reference::Segment{-2, 0, 3, false},
                                                  reference::Segment{0, 1, 4, false}}), 7, 0));
  equal("upper word bits 127:84 zero", bits[1] >> 20, 0);
  equal("frame_crc", sf::frame_crc(bits), reference::frame_field(bits, 7, 0));
}

TEST("frame", crc_and_unpack) {
  sf::OutputFrame f;
  f.valid = true;
  f.processed = true;
  f.tag = 17;
  f.segment[1].position = 100;
  f.segment[1].angle = -3;
  f.segment[1].hits = 6;
  f.segment[1].pass = true;
  auto bits = f.bits();
  auto want = reference::frame_bits(true, true, 17, {reference::Segment{},
                                                     reference::Segment{100, -3, 6, true},
                                                     reference::Segment{}});
  equal("low word", bits[0], want[0]);
  equal("high word", bits[1], want[1]);
  bool crc_ok = false;
  sf::OutputFrame back = sf::OutputFrame::unpack(bits, &crc_ok);
  equal("crc good", crc_ok, true);
  equal("round trip", back == f, true);
  bits[0] ^= 1ull << 40;
  sf::OutputFrame::unpack(bits, &crc_ok);
  equal("flipped bit 40 crc bad", crc_ok, false);
  bits[0] ^= 1ull << 40;
  bits[0] ^= 1ull << 3;
  sf::OutputFrame::unpack(bits, &crc_ok);
  equal("flipped crc bit 3 bad", crc_ok, false);
}

TEST("frame", idle_and_unprocessed_encoding) {
  sf::OutputFrame idle;
  idle.tag = 0x3C;
  auto want = reference::frame_bits(false, false, 0x3C, {});
  auto bits = idle.bits();
  equal("idle low word", bits[0], want[0]);
  equal("idle high word", bits[1], want[1]);
  sf::OutputFrame unprocessed;
  unprocessed.valid = true;
  unprocessed.tag = 0xFF;
  want = reference::frame_bits(true, false, 0xFF, {});
  bits = unprocessed.bits();
  equal("unprocessed low word", bits[0], want[0]);
  equal("unprocessed high word", bits[1], want[1]);
  // frame crc over 76 bits, valid 1 and tag 0xFF: check through chained crc8
  uint8_t crc = sf::crc8_update(0, (1ull << 9) | (0ull << 8) | 0xFF, 10);
  crc = sf::crc8_update(crc, 0, 64);
  crc = sf::crc8_update(crc, 0, 2);
  equal("crc of unprocessed frame", bits[0] & 0xFF, crc);
}

TEST("frame", lane_order) {
  sf::OutputFrame f;
  f.valid = true;
  f.processed = true;
  f.tag = 0x81;
  f.segment[0].position = 0x155;
  f.segment[0].angle = 0x2A;
  f.segment[0].hits = 8;
  f.segment[2].position = -100;
  f.segment[2].hits = 7;
  f.segment[2].pass = true;
  auto bits = f.bits();
  for (int k = 0; k < 7; ++k)
    equal("lane " + std::to_string(k), f.lane(k),
          reference::frame_field(bits, 83 - 12 * k, 72 - 12 * k));
  // lane 0 holds valid, processed, tag and seg0 bits 73:72
  equal("lane 0 by hand", f.lane(0), (1u << 11) | (1u << 10) | (0x81u << 2) | ((0x155u >> 8) & 3));
}

// ============================================================================
// Sector word
// ============================================================================
TEST("sector", word_fields) {
  uint32_t word = sf::sector_word(1, 0xC3, 0x7E, -32);
  equal("type 31:30", word >> 30, 1);
  equal("tag 29:22", (word >> 22) & 255, 0xC3);
  equal("region 21:14", (word >> 14) & 255, 0x7E);
  equal("curv 13:8", (word >> 8) & 63, 0x20);
  sf::SectorWord s = sf::SectorWord::unpack(word);
  equal("unpack type", s.type, 1);
  equal("unpack tag", s.tag, 0xC3);
  equal("unpack region", s.region, 0x7E);
  equal("unpack curv", s.curv, -32);
  equal("crc ok", s.crc_ok(), true);
  equal("crc bad", sf::SectorWord::unpack(word ^ 0x400).crc_ok(), false);
  equal("curv 31", sf::SectorWord::unpack(sf::sector_word(1, 0, 0, 31)).curv, 31);
}

TEST("sector", lanes) {
  uint32_t word = 0x12345678;
  equal("lane 0", sf::sector_lane(word, 0), 0x12);
  equal("lane 1", sf::sector_lane(word, 1), 0x34);
  equal("lane 2", sf::sector_lane(word, 2), 0x56);
  equal("lane 3", sf::sector_lane(word, 3), 0x78);
}

TEST("sector", receiver_rules) {
  sf::SectorReceiver rx;
  // before the first good word the expected tag is bx[7:0]
  equal("expected tag at 300", rx.expected_tag(300), 300 & 255);
  sf::SectorEvent e = rx.receive(300, true, sf::sector_word(0, 44, 0, 0));
  equal("idle kind", int(e.kind), int(sf::SectorEvent::kIdle));
  equal("idle tag", e.tag, 44);
  equal("idle no slip", e.slip, false);

  e = rx.receive(301, true, sf::sector_word(1, 45, 9, -3));
  equal("candidate kind", int(e.kind), int(sf::SectorEvent::kCandidate));
  equal("candidate tag", e.tag, 45);
  equal("candidate region", e.region, 9);
  equal("candidate curv", e.curv, -3);

  // CRC error: unprocessed with the expected tag 45 + 1
  e = rx.receive(302, true, sf::sector_word(1, 46, 9, -3) ^ 0x100);
  equal("crc error kind", int(e.kind), int(sf::SectorEvent::kCrcError));
  equal("crc error tag", e.tag, 46);
  equal("crc errors", rx.crc_errors, 1);

  // expected tag runs on from the last good word
  e = rx.receive(303, true, sf::sector_word(0, 47, 0, 0));
  equal("after crc error no slip", e.slip, false);

  // slip on a candidate, frame carries the word's tag
  e = rx.receive(304, true, sf::sector_word(1, 100, 1, 1));
  equal("slip flagged", e.slip, true);
  equal("slip counted", rx.slips, 1);
  equal("slipped candidate tag", e.tag, 100);
  equal("expected after slip", rx.expected_tag(305), 101);

  // reserved type
  e = rx.receive(305, true, sf::sector_word(3, 101, 0, 0));
  equal("reserved kind", int(e.kind), int(sf::SectorEvent::kReserved));
  equal("reserved counted", rx.reserved, 1);

  // no word: answered as an unaligned link with the expected tag
  e = rx.receive(306, false, 0);
  equal("missing kind", int(e.kind), int(sf::SectorEvent::kUnaligned));
  equal("missing tag", e.tag, 102);
  equal("missing counted unaligned", rx.unaligned, 1);
  equal("missing not a CRC error", rx.crc_errors, 1);

  // resynchronization
  e = rx.receive(307, true, sf::sector_word(2, 103, 0, 0));
  equal("resync kind", int(e.kind), int(sf::SectorEvent::kResync));
  equal("slips unchanged", rx.slips, 1);
}

TEST("sector", expected_tag_wrap_and_first_slip) {
  sf::SectorReceiver rx;
  // first good word compared with bx[7:0] = 10
  sf::SectorEvent e = rx.receive(10, true, sf::sector_word(0, 11, 0, 0));
  equal("first word slip", e.slip, true);
  sf::SectorReceiver wrap;
  wrap.receive(255, true, sf::sector_word(0, 255, 0, 0));
  equal("tag wraps to 0", wrap.expected_tag(256), 0);
  // CRC error three crossings later: 255 + 3 modulo 256
  e = wrap.receive(258, true, sf::sector_word(0, 2, 0, 0) ^ 1u);
  equal("crc error wrapped tag", e.tag, 2);
  // idle word slipping: frame tag is the expected tag
  e = wrap.receive(259, true, sf::sector_word(0, 77, 0, 0));
  equal("slipped idle tag", e.tag, 3);
}

TEST("sector", crc_run_drops_the_link) {
  sf::SectorReceiver rx;
  auto good = [](int tag) { return sf::sector_word(0, tag, 0, 0); };
  auto bad = [](int tag) { return sf::sector_word(0, tag, 0, 0) ^ 1u; };
  rx.receive(10, true, good(10));

  // two in a row and one alone keep the link
  rx.receive(11, true, bad(11));
  rx.receive(12, true, bad(12));
  rx.receive(13, true, good(13));
  rx.receive(14, true, bad(14));
  rx.idle(15);
  rx.receive(16, true, bad(16));
  rx.receive(17, true, bad(17));
  sf::SectorEvent e = rx.receive(18, true, good(18));
  equal("good word after two errors", int(e.kind), int(sf::SectorEvent::kIdle));
  equal("no loss before three in a row", rx.lost(), false);

  // the third CRC error is counted as one, later crossings as unaligned
  rx.receive(19, true, bad(19));
  rx.receive(20, true, bad(20));
  e = rx.receive(21, true, bad(21));
  equal("third error kind", int(e.kind), int(sf::SectorEvent::kCrcError));
  equal("link lost", rx.lost(), true);
  e = rx.receive(22, true, sf::sector_word(1, 22, 5, 1));
  equal("candidate of a lost link", int(e.kind), int(sf::SectorEvent::kUnaligned));
  equal("lost tag", e.tag, 22);
  e = rx.idle(23);
  equal("idle crossing of a lost link", int(e.kind), int(sf::SectorEvent::kUnaligned));
  equal("crc errors", rx.crc_errors, 8);
  equal("unaligned", rx.unaligned, 2);

  rx.align();
  e = rx.receive(24, true, sf::sector_word(1, 24, 5, 1));
  equal("candidate after alignment", int(e.kind), int(sf::SectorEvent::kCandidate));
}
