// ============================================================================
// sf_model.hpp
// Bit-exact reference model of the segment-finder chain
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <string>
#include <utility>
#include <vector>

namespace sf {

// ---------------------------------------------------------------------------
// Counts and schedule
// ---------------------------------------------------------------------------
constexpr int kLinks = 12;
constexpr int kStations = 3;
constexpr int kThreads = 4;
constexpr int kLayers = 8;
constexpr int kFinderP = 32;
constexpr int kThreadT = 16;
constexpr int kFramerF = 3;
constexpr int kCaptureC = 4;   // pin crossing A to the seed manager
constexpr int kStartOffset = kFinderP + kFramerF;  // S = A + L - 35
constexpr int kWindowLen = 32;
constexpr int kSlotDepth = 8;
constexpr int kWindowCap = 40;
constexpr int kRoadCap = 16;
constexpr int kBins = 32;
constexpr int kMinHits = 3;
constexpr int kHitDelay = 16;  // R_HIT, core cycles

constexpr int kLinksPerStation = 4;
constexpr int kStoreSlots = 64;
constexpr int kRingEntries = 2048;
constexpr int kQueueDepth = 2;
constexpr int kEarlyLimit = 8;
constexpr int kFrameBits = 34;
constexpr int kBitsPerCrossing = 8;
constexpr int kCompareMargin = 10;   // window start N >= Z1 + 10
constexpr int kCaptureStartGuard = 128;
constexpr int kHeaderWords = 8;

// ---------------------------------------------------------------------------
// Registers and tables
// ---------------------------------------------------------------------------
struct Registers {
  int latency = 60;
  int window_offset = 40;
  int close = 32;
  int max_remove = 2;
  int rs_delay = 0;
  std::array<int, kLinks> link_offset{};
  int train_start = 0;
  int train_len = 0;
  bool run = true;
  int capture_crossings = 131072;  // CAPTURE_CROSSINGS
};

// ranges and the schedule rules on LATENCY, WINDOW_OFS and CLOSE
bool registers_valid(const Registers& registers, std::string* reason = nullptr);

struct Tables {
  std::array<std::array<uint32_t, 512>, kLinks> tubemap{};
  std::array<std::array<uint16_t, 2048>, kStations> rt{};
  std::array<std::array<int16_t, kLayers>, kStations> zq{};
  std::array<std::array<uint32_t, 256>, kStations> inv{};
  std::array<std::array<uint32_t, 9>, kStations> chi2{};
  std::array<std::array<uint64_t, 256>, kStations> road{};
  std::array<uint16_t, 1024> root{};
};

// reads the .hex files written by scripts/gen_tables.py
Tables load_tables(const std::string& directory);

// ---------------------------------------------------------------------------
// Bit helpers
// ---------------------------------------------------------------------------
int64_t sign_extend(uint64_t value, int bits);
int64_t saturate(int64_t value, int bits);  // signed range of bits
int64_t asr(int64_t value, int shift);      // >>>, towards minus infinity
int wrap12(int64_t crossing);               // modulo 4096

// ---------------------------------------------------------------------------
// Formats
// ---------------------------------------------------------------------------
struct Segment {
  int position = 0;  // signed, 1/16 mm
  int angle = 0;     // signed, 1/512 slope
  int hits = 0;
  bool pass = false;
  uint32_t pack() const;  // 22 bits
  static Segment unpack(uint32_t bits22);
  bool operator==(const Segment& other) const;
};

struct OutputFrame {
  bool valid = false;
  bool processed = false;
  uint8_t tag = 0;
  std::array<Segment, kStations> segment{};
  // bits 83:0, bit i of the frame is bit (i % 64) of word (i / 64)
  std::array<uint64_t, 2> bits() const;
  static OutputFrame unpack(const std::array<uint64_t, 2>& bits, bool* crc_ok);
  // 12 bits of lane k, frame bits 83-12k down to 72-12k
  uint16_t lane(int k) const;
  bool operator==(const OutputFrame& other) const;
};

uint8_t crc8(uint64_t data, int nbits);        // poly 0x07, init 0
uint16_t crc16(const std::vector<uint32_t>& words);  // poly 0x1021, init 0xFFFF
uint32_t sector_word(int type, int tag, int region, int curv);  // CRC appended
uint32_t idle_word(int tag);  // region ~tag, curv -22, CRC appended

// running forms, most significant bit first
uint8_t crc8_update(uint8_t crc, uint64_t data, int nbits);
uint16_t crc16_update(uint16_t crc, uint32_t word);
uint8_t frame_crc(const std::array<uint64_t, 2>& bits);  // over bits 83:8

struct HitWord {
  int tube = 0;     // 31:23
  int le_bx = 0;    // 22:11
  int le_fine = 0;  // 10:6
  int width = 0;    // 5:0
  uint32_t pack() const;
  static HitWord unpack(uint32_t word);
};

enum SectorType { kSectorIdle = 0, kSectorCandidate = 1, kSectorResync = 2, kSectorReserved = 3 };

struct SectorWord {
  int type = 0;
  int tag = 0;
  int region = 0;
  int curv = 0;  // signed, -32 to 31
  int crc = 0;
  static SectorWord unpack(uint32_t word);
  bool crc_ok() const;
};

// sector lane k carries bits 31-8k down to 24-8k
uint8_t sector_lane(uint32_t word, int k);

// ---------------------------------------------------------------------------
// Hit link: scrambler, descrambler, receiver
// ---------------------------------------------------------------------------
// 1 + x^39 + x^58 over payload bits, state is the last 58 line bits
class Scrambler {
 public:
  uint32_t scramble(uint32_t payload);    // data in, line bits out
  uint32_t descramble(uint32_t line);     // line bits in, data out
  uint64_t state() const { return state_; }

 private:
  uint64_t state_ = 0;  // bit 0 is the most recent line bit
};

// header check, lock, descrambler and CRC-16 of one hit link
class LinkReceiver {
 public:
  struct Result {
    bool hit = false;      // a hit word is delivered
    uint32_t word = 0;     // descrambled payload
    bool control = false;  // valid control frame
    bool header_error = false;
    bool crc_error = false;
    bool type_error = false;
  };

  // one received frame: bits 33:32 header, 31:0 scrambled payload
  Result frame(uint64_t frame34);

  bool locked() const { return locked_; }
  uint64_t header_errors = 0, crc_errors = 0, type_errors = 0;
  uint64_t locks = 0, lock_losses = 0, hits = 0;
  uint64_t training_frames = 0;

 private:
  Scrambler descrambler_;
  bool locked_ = false;
  int good_run_ = 0;         // consecutive valid headers while unlocked
  int block_frames_ = 0;     // frames in the current 64-frame block
  int block_errors_ = 0;     // invalid headers in that block
  uint16_t crc_ = 0xFFFF;    // hits since the last control frame
  bool crc_armed_ = false;   // a control frame was seen since lock
};

// ---------------------------------------------------------------------------
// Calibration
// ---------------------------------------------------------------------------
struct DecodedHit {
  int chamber = 0;  // link within station
  int layer = 0;
  uint32_t y = 0;   // u64, 19 bits
  int slot = 0;     // 12 bits, local numbering
  int fine = 0;
  uint64_t pack() const;  // 41 bits
  static DecodedHit unpack(uint64_t bits41);
};

// tube map and t0, then slot = tc[16:5] + offset (LINK_OFFSET + RS_OFFSET);
// false for an absent tube
bool calibrate(uint32_t tubemap_entry, uint32_t hit_word, int chamber, int offset,
               DecodedHit* hit);

// ---------------------------------------------------------------------------
// Station store and hit ring
// ---------------------------------------------------------------------------
enum class Accept { kStore, kLate, kEarly };

// d = (a - s) as signed 12 bits; store when -8 <= d < CLOSE
Accept accept_rule(int arrival_crossing, int slot, int close);

struct RingEntry {
  int chamber = 0;
  int layer = 0;
  uint32_t y = 0;
  int slot = 0;  // low 6 bits
  int fine = 0;
  uint64_t pack() const;  // 36 bits
  static RingEntry unpack(uint64_t bits36);
  static RingEntry from_hit(const DecodedHit& hit);
};

class StationStore {
 public:
  explicit StationStore(int close) : close_(close) {}

  // start of crossing bx: closes slot bx - CLOSE, returns its hits in slot order
  std::vector<DecodedHit> close_slot(int bx);

  // one core cycle in crossing bx: presented[k] is link k's decoded hit
  // (nullptr when none); the accept rule runs on presented hits, then the
  // lowest link with a queued hit is written
  void cycle(int bx, const std::array<const DecodedHit*, kLinksPerStation>& presented);

  int queued(int chamber) const;
  uint64_t late = 0, late_at_write = 0, early = 0, overflow = 0;
  uint64_t queue_overflow = 0, stored = 0, accepted = 0;

 private:
  struct Slot {
    int slot = -1;
    std::vector<DecodedHit> hits;
  };
  int close_;
  std::array<Slot, kStoreSlots> slots_{};
  std::array<std::deque<DecodedHit>, kLinksPerStation> queue_{};
};

// one finder's ring of 2048 entries and the start index per slot
class HitRing {
 public:
  // appends a closed slot's hits and records where the slot starts
  void append(int slot, const std::vector<DecodedHit>& hits);

  // entries of slots first_slot to first_slot + 31 in ring order,
  // every one of them, before the window cap
  std::vector<RingEntry> window(int first_slot) const;

  // index lookup of a slot's first address, -1 when not indexed
  int start_address(int slot) const;
  // entries from address to the end of last_slot, in ring order
  std::vector<RingEntry> read(int address, int last_slot) const;

 private:
  std::array<uint64_t, kRingEntries> entries_{};
  std::array<int, kStoreSlots> start_{};
  std::array<int, kStoreSlots> count_{};
  std::array<int, kStoreSlots> slot_of_{};
  int write_ = 0;
};

// ---------------------------------------------------------------------------
// Seed manager
// ---------------------------------------------------------------------------
struct RoadEntry {
  int pos0 = 0;    // 59:40 signed
  int dpos = 0;    // 39:28 signed
  int slope0 = 0;  // 27:12 signed
  int dslope = 0;  // 11:0 signed
  uint64_t pack() const;
  static RoadEntry unpack(uint64_t bits60);
};

struct StationSeed {
  int b0 = 0;    // signed 20 bits, u64
  int m = 0;     // S2.14
  int root = 0;  // U2.14
};

struct Seed {
  int window = 0;  // N = A - K, 12 bits
  std::array<StationSeed, kStations> station{};
};

Seed compute_seed(const Tables& tables, int region, int curv, int capture_bx,
                  int window_offset);

// ---------------------------------------------------------------------------
// Segment finder
// ---------------------------------------------------------------------------
struct StationTables {
  const uint16_t* rt = nullptr;    // 2048
  const int16_t* zq = nullptr;     // 8
  const uint32_t* inv = nullptr;   // 256
  const uint32_t* chi2 = nullptr;  // 9
};
StationTables station_tables(const Tables& tables, int station);

struct FinderTrace {
  int window_entries = 0;  // before the cap
  int window_overflow = 0;
  int road_overflow = 0;
  struct RoadHit {
    int layer = 0;
    int64_t dm = 0, dp = 0;
    bool in_m = false, in_p = false;
  };
  std::vector<RoadHit> road;  // road buffer, read order
  std::array<int, kBins> histogram{};
  int peak = -1;
  int cp = 0;
  int selected_mask = 0;
  std::array<int64_t, kLayers> residual_e{};
  struct Fit {
    int mask = 0;
    int64_t qf = 0, pf = 0, chi2 = 0;
    std::array<int64_t, kLayers> res{};
    bool pass = false;
  };
  std::vector<Fit> fits;  // one per fit, in order
};

// the finder on the entries of one window (ring order, before the cap)
Segment find_segment(const std::vector<RingEntry>& window, int window_start,
                     const StationSeed& seed, const StationTables& tables,
                     int max_remove, FinderTrace* trace = nullptr);

// ---------------------------------------------------------------------------
// Thread allocation
// ---------------------------------------------------------------------------
class ThreadAllocator {
 public:
  // start crossing S; lowest idle thread, busy S to S + T - 1, or -1
  int allocate(int64_t start);
  // crossings each thread stays busy counting from crossing, 0 when idle
  std::array<int, kThreads> remaining(int64_t crossing) const;
  void preload(const std::array<int, kThreads>& remaining, int64_t crossing);

 private:
  std::array<int64_t, kThreads> busy_until_{{-1000000, -1000000, -1000000, -1000000}};
};

// ---------------------------------------------------------------------------
// Sector receiver
// ---------------------------------------------------------------------------
struct SectorEvent {
  enum Kind { kNone, kIdle, kCandidate, kResync, kReserved, kCrcError, kUnaligned } kind = kNone;
  int tag = 0;  // frame tag: the word's tag, or the expected tag
  int region = 0;
  int curv = 0;
  bool slip = false;
};

// Three CRC errors in a row drop the link, and every later crossing is
// answered as one of an unaligned link until align() is called.
constexpr int kSectorLossRun = 3;

class SectorReceiver {
 public:
  // the word captured in crossing bx; present false when none arrived,
  // which is answered as a word with a CRC error of an unaligned link
  SectorEvent receive(int64_t bx, bool present, uint32_t word);
  // a crossing given no word, taken as a good idle word
  SectorEvent idle(int64_t bx);
  void align();
  bool lost() const { return lost_; }
  int expected_tag(int64_t bx) const;
  uint64_t crc_errors = 0, reserved = 0, slips = 0, unaligned = 0;

 private:
  bool seen_ = false;
  int last_tag_ = 0;
  int64_t last_bx_ = 0;
  int crc_run_ = 0;
  bool lost_ = false;
};

// ---------------------------------------------------------------------------
// Snapshot capture stream
// ---------------------------------------------------------------------------
enum CaptureCode { kCodeSeed = 12, kCodeOutput = 13, kCodeMarker = 14, kCodeHeader = 15 };

struct Snapshot {
  // header words 0 to 7, then the capture words in memory order, 36 bits each
  std::vector<uint64_t> words;
  // live crossing whose bx_count was Z0, used only to label replayed frames
  int64_t base = 0;

  // views decoded from words by decode()
  int z0 = 0, z1 = 0, last = 0;   // 12-bit crossings of the header
  int64_t first_crossing = 0;     // live crossing of Z0
  int64_t last_crossing = 0;      // live crossing of the last hit capture
  int64_t first_compared = 0;     // first live capture crossing A compared
  std::array<int, kThreads> occupancy{};
  int rs_offset = 0;
  bool rs_seen = false;
  int rs_since = 127;             // crossings from the last offset change to Z0
  int status = 0;                 // SNAPSHOT_STATUS bits 3 to 7 as bits 4:0
  struct Output {
    int64_t crossing = 0;  // live pin crossing of the frame
    OutputFrame frame;
  };
  std::vector<Output> outputs;    // candidate frames of the stream

  // words after the header, markers included
  uint64_t capture_words() const;
  uint64_t markers() const;
  // fills the views; false with a reason when a word breaks the format
  bool decode(std::string* error = nullptr);
};

// ---------------------------------------------------------------------------
// Front end: hit queue, framing, scrambling, training window
// ---------------------------------------------------------------------------
class FrontEnd {
 public:
  // hit word ready to send at the given bit time (320 Mb/s bit index)
  void push(uint32_t hit_word, int64_t ready_bit);
  // next transmitted bit; frame_done is set on the last bit of each frame,
  // with the frame's 34 bits as sent (scrambled payload) in *frame
  int next_bit(bool* frame_done, uint64_t* frame);
  void set_training(bool active);  // training frames only while active
  int64_t bit_time() const;
  std::size_t queued() const;

  // front-end crossing count at bit 0, and the training window per orbit
  // (train_len 0 disables it); bit b lies in crossing crossing0 + b / 8
  void configure(int crossing0, int orbit_length, int train_start, int train_len);
  // whole next frame, from a frame boundary; *first_bit is its first bit
  uint64_t next_frame(int64_t* first_bit);
  uint64_t discarded() const { return discarded_; }
  uint64_t sent_hits() const { return sent_hits_; }

 private:
  bool training_at(int64_t bit) const;
  bool in_window(int64_t crossing) const;
  uint64_t build_frame();

  std::deque<std::pair<uint32_t, int64_t>> queue_;
  Scrambler scrambler_;
  uint16_t crc_ = 0xFFFF;
  int64_t bit_ = 0;  // next bit to send
  int64_t frame_start_ = 0;
  int frame_position_ = kFrameBits;  // bits of the current frame sent
  uint64_t frame_ = 0;
  bool training_ = false;
  int crossing0_ = 0;
  int orbit_length_ = 0, train_start_ = 0, train_len_ = 0;
  uint64_t discarded_ = 0, sent_hits_ = 0;
};

// ---------------------------------------------------------------------------
// The chain
// ---------------------------------------------------------------------------
struct Counters {
  std::array<uint64_t, kLinks> header_errors{}, crc_errors{}, absent_tubes{};
  std::array<uint64_t, kStations> late{}, early{}, slot_overflow{};
  std::array<uint64_t, kStations> window_overflow{}, road_overflow{};
  uint64_t candidates = 0, unprocessed = 0, busy = 0, sector_crc = 0, slips = 0;

  std::array<uint64_t, kLinks> type_errors{}, locks{}, lock_losses{}, hits{};
  std::array<uint64_t, kStations> stored{}, accepted{}, queue_overflow{}, late_at_write{};
  uint64_t sector_reserved = 0, resyncs = 0, flagged = 0, latency_loss = 0, sector_unlocked = 0;
  uint64_t capture_words = 0;  // accepted hits, seed words, output words
  uint64_t core_resets = 0;    // core resets and clock losses, kept across them
};

class Board {
 public:
  Board(const Registers& registers, const Tables& tables);
  ~Board();
  Board(const Board&) = delete;
  Board& operator=(const Board&) = delete;

  // A frame of one hit link as received (34 bits, header in bits 33:32,
  // payload still scrambled). cycle0 is the core cycle in which the 4-bit
  // group holding its last bit is delivered. Frames of one link come in
  // order. Core cycle 2X is phase 0 of pin crossing X.
  void link_frame(int link, int64_t cycle0, uint64_t frame34);

  // The sector word whose first bit reaches the pins in crossing X.
  void sector(int64_t x, uint32_t word);
  // No word reaches the receiver in crossing X, as while the forwarded clock
  // is stopped or the link aligns again. A crossing given neither a word nor
  // a loss is taken as a good idle word.
  void sector_lost(int64_t x);
  // The sector link, dropped after a run of CRC errors, is aligned again
  // from crossing X on.
  void sector_aligned(int64_t x);

  // Runs the chain up to the end of pin crossing x and returns the frames
  // whose first bit leaves the pins in crossings up to x, one per crossing,
  // in crossing order, from where the previous call stopped.
  std::vector<std::pair<int64_t, OutputFrame>> run_until(int64_t x);

  const Counters& counters() const;
  Registers& registers();  // writable only where the run state allows

  // host write of RUN in crossing x, takes effect from x + 1; refused
  // while draining
  bool host_run(int64_t x, bool run);
  // configure state in crossing x (not running and not draining)
  bool configure_state(int64_t x) const;
  // processing register write in crossing x, refused unless configure
  bool host_write(int64_t x, const Registers& registers);

  // Core-domain reset held in crossings x to x + crossings - 1. bx_count
  // is 0 in crossing x + crossings. Stores, rings, threads, the delay line,
  // RS_OFFSET, link lock and the core counters are cleared and capture is
  // aborted without header words 3 and 4. Frames due meanwhile are idle
  // with tag 0.
  void core_reset(int64_t x, int crossings = 1);
  // SRAM-domain reset reaching the core domain in crossing x, which aborts
  // capture without header words 3 and 4 and leaves the chain alone
  void sram_reset(int64_t x);
  // Crossing clock lost in crossings x to x + crossings - 1: the core is
  // held in reset as above and no frame at all is sent in those crossings.
  void clock_loss(int64_t x, int crossings);

  // Seed capture from crossing Z0 = x, hit and output capture from
  // Z1 = x + L - 35 for CAPTURE_CROSSINGS crossings; refused while a
  // capture runs, outside the running state and in its first 128 crossings
  bool capture_start(int64_t x);
  // ends capture after crossing x (or earlier at CAPTURE_CROSSINGS), runs
  // the chain to x + 4 for the seed words of the last four crossings and
  // returns the header and capture words; the inputs of those crossings
  // must be given first
  Snapshot capture_stop(int64_t x);

  // Decodes the capture words and replays them on a fresh board: header
  // state, seeds from Z0 and hits from Z1 at their recorded cycles shifted
  // by a fixed offset. Returns the compared candidate frames labelled with
  // their live pin crossings; mismatches counts those that differ from the
  // recorded outputs. preload false leaves the threads idle and drops the
  // seeds captured before Z1. compared counts the candidates compared.
  static std::vector<std::pair<int64_t, OutputFrame>> replay(
      const Snapshot& snapshot, const Registers& registers, const Tables& tables,
      int* mismatches, bool preload = true, int* compared = nullptr);

 private:
  struct Impl;
  Impl* impl_;
};

}  // namespace sf
