// ============================================================================
// tb_eth.hpp
// Control host: UDP requests over RGMII and reply decoding
// ============================================================================
#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

namespace tb {

using Bytes = std::vector<uint8_t>;

// ---------------------------------------------------------------------------
// Addresses and protocol constants
// ---------------------------------------------------------------------------
constexpr uint64_t kBoardMac = 0x024253460001ull;
constexpr uint32_t kBoardIp = 0xC0A80032u;
constexpr uint16_t kBoardPort = 0x5346;
constexpr uint64_t kHostMac = 0x020000000002ull;
constexpr uint32_t kHostIp = 0xC0A80001u;
constexpr uint16_t kHostPort = 40000;
constexpr uint16_t kRequestMagic = 0x5346;
constexpr uint16_t kReplyMagic = 0x5366;

enum Opcode { kOpStatus = 0, kOpRead = 1, kOpWrite = 2, kOpBlockRead = 3, kOpBlockWrite = 4,
              kOpRunState = 5 };

enum Status { kOk = 0, kRunning = 1, kDraining = 2, kInReset = 3, kBadAddress = 4,
              kBadValue = 5, kReadOnly = 6, kBusy = 7, kBadOpcode = 16, kBadLength = 17 };

const char* status_name(int status);

// ---------------------------------------------------------------------------
// Register addresses used by the cases
// ---------------------------------------------------------------------------
constexpr uint32_t kRegBoardId = 0x000000;
constexpr uint32_t kRegRunState = 0x000001;
constexpr uint32_t kRegResetCtrl = 0x000002;
constexpr uint32_t kRegClockStatus = 0x000003;
constexpr uint32_t kRegAlarm = 0x000004;
constexpr uint32_t kRegLatency = 0x000010;
constexpr uint32_t kRegTrainStart = 0x000015;
constexpr uint32_t kRegTrainLen = 0x000016;
constexpr uint32_t kRegRun = 0x000017;
constexpr uint32_t kRegSectorDelay = 0x000030;
constexpr uint32_t kRegSectorPhase = 0x000031;
constexpr uint32_t kRegOutputDelay = 0x000032;
constexpr uint32_t kRegOutputEdge = 0x000034;
constexpr uint32_t kRegCaptureBase = 0x000038;
constexpr uint32_t kRegCaptureCrossings = 0x000039;
constexpr uint32_t kRegSnapshotCtrl = 0x00003A;
constexpr uint32_t kRegSnapshotStatus = 0x00003C;
constexpr uint32_t kRegCaptureWords = 0x00003D;
constexpr uint32_t kRegProtoStatus = 0x000040;
constexpr uint32_t kRegLockLoss = 0x000100;
constexpr uint32_t kRegHeaderErrors = 0x000110;
constexpr uint32_t kRegCrcErrors = 0x000120;
constexpr uint32_t kRegBitSlips = 0x000130;
constexpr uint32_t kRegTrainingFrames = 0x000150;
constexpr uint32_t kRegLate = 0x000170;
constexpr uint32_t kRegCandidates = 0x000184;
constexpr uint32_t kRegUnprocessed = 0x000185;
constexpr uint32_t kRegSectorCrc = 0x000187;
constexpr uint32_t kRegReservedTypes = 0x000189;
constexpr uint32_t kRegSectorUnlocked = 0x00018B;
constexpr uint32_t kRegCaptureDrops = 0x00018E;
constexpr uint32_t kRegCompared = 0x00018F;
constexpr uint32_t kRegMismatches = 0x000190;
constexpr uint32_t kRegRefused = 0x000191;
constexpr uint32_t kMemorySpace = 0x01000000;
constexpr uint32_t kTableRoad = 0x033000;
constexpr uint32_t kTableRt = 0x020000;
constexpr uint32_t kTableLayerHeight = 0x030000;
constexpr uint32_t kTableChiSquare = 0x032000;

// ---------------------------------------------------------------------------
// Datagrams
// ---------------------------------------------------------------------------
struct Request {
  uint16_t seq = 0;
  uint8_t opcode = 0;
  uint16_t length = 1;
  uint32_t address = 0;
  std::vector<uint32_t> data;
};

struct Reply {
  uint16_t seq = 0;
  uint8_t opcode = 0;
  uint8_t status = 0;
  uint16_t length = 0;
  uint32_t address = 0;
  std::vector<uint32_t> data;
};

uint32_t ethernet_crc(const Bytes& data, size_t begin, size_t end);
uint16_t internet_checksum(const Bytes& data, size_t begin, size_t end, uint32_t sum = 0);

// Ethernet frame of one request without preamble and check sequence,
// padded to the 60-byte minimum
Bytes request_frame(const Request& request);

// Preamble, start delimiter, frame and check sequence as sent on the line
Bytes wire_bytes(const Bytes& frame);

// Decodes one frame as seen on the transmit pins, preamble included.
// Returns false with the reason when any layer is wrong.
bool decode_reply(const Bytes& wire, Reply* reply, std::string* error);

// ---------------------------------------------------------------------------
// RGMII receive pins of the board
// ---------------------------------------------------------------------------
// Bytes leave at 125 MHz, the low nibble with the rising edge of rgmii_rxc
// and the high nibble with the falling one, rgmii_rx_ctl high for a valid
// byte on both edges. The data changes 0.3 ns after the clock edge that it
// belongs to, as from a PHY that does not delay its clock.
class RgmiiSource {
 public:
  static constexpr int64_t kHalfPeriodPs = 4000;
  static constexpr int64_t kSkewPs = 300;
  static constexpr int kGapBytes = 12;

  // a frame from wire_bytes, behind at least the inter-frame gap
  void queue(const Bytes& wire);

  // levels for the clock edge just made
  void next(bool rising, uint8_t* rxd, bool* ctl);

  bool idle() const { return line_.empty(); }
  size_t pending() const { return line_.size(); }

 private:
  struct LineByte {
    uint8_t data;
    bool valid;
  };
  std::deque<LineByte> line_;
  LineByte current_{0, false};
  int64_t idle_bytes_ = 1000;
};

// ---------------------------------------------------------------------------
// RGMII transmit pins of the board
// ---------------------------------------------------------------------------
// The low nibble is taken at the rising edge of rgmii_txc and the high
// nibble at the falling edge. rgmii_tx_ctl must agree on both edges.
class RgmiiMonitor {
 public:
  void sample(bool txc, uint8_t txd, bool ctl);
  std::deque<Bytes> frames;
  uint64_t line_errors = 0;

 private:
  bool last_txc_ = false;
  uint8_t low_ = 0;
  bool enable_ = false;
  Bytes bytes_;
};

}  // namespace tb
