// ============================================================================
// tb_eth.cpp
// RGMII frames, control cases and bridge checks of sf_eth
// ============================================================================
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <filesystem>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vtb_eth.h"
#include "verilated.h"

namespace {

using Bytes = std::vector<uint8_t>;

// ----------------------------------------------------------------------------
// Addresses
// ----------------------------------------------------------------------------
const uint64_t BOARD_MAC  = 0x024253460001ull;
const uint32_t BOARD_IP   = 0xC0A80032u;
const uint16_t BOARD_PORT = 0x5346;
const uint64_t HOST_MAC   = 0x020000000002ull;
const uint32_t HOST_IP    = 0xC0A80001u;
const uint16_t HOST_PORT  = 40000;

const int64_t ETH_HALF_PS  = 4000;
const int64_t RXC_PERIOD_PS = 8001;
// The PHY does not delay its clock, so its data changes just after each edge.
const int64_t LINE_SKEW_PS = 300;
const int64_t CORE_HALF_PS = 6250;
const int64_t US = 1000000;

int passed = 0;
int failed = 0;

void check(const std::string& name, bool ok, const std::string& detail = "") {
  std::printf("%s: %s%s%s\n", ok ? "PASS" : "FAIL", name.c_str(),
              detail.empty() ? "" : " - ", detail.c_str());
  (ok ? passed : failed)++;
}

// ----------------------------------------------------------------------------
// Frame helpers
// ----------------------------------------------------------------------------
uint32_t crc32(const Bytes& data, size_t begin, size_t end) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = begin; i < end; ++i) {
    crc ^= data[i];
    for (int bit = 0; bit < 8; ++bit) crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
  }
  return ~crc;
}

void put(Bytes& out, uint64_t value, int bytes) {
  for (int i = bytes - 1; i >= 0; --i) out.push_back(uint8_t(value >> (8 * i)));
}

uint64_t get(const Bytes& in, size_t at, int bytes) {
  uint64_t value = 0;
  for (int i = 0; i < bytes; ++i) value = (value << 8) | in.at(at + i);
  return value;
}

uint16_t checksum(const Bytes& data, size_t begin, size_t end, uint32_t sum = 0) {
  for (size_t i = begin; i < end; i += 2) {
    uint32_t high = data[i];
    uint32_t low = (i + 1 < end) ? data[i + 1] : 0;
    sum += (high << 8) | low;
  }
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(~sum);
}

struct FrameOptions {
  bool bad_fcs = false;
  bool bad_ip_checksum = false;
  bool bad_udp_checksum = false;
  bool zero_udp_checksum = false;
  uint64_t destination_mac = BOARD_MAC;
  uint32_t destination_ip = BOARD_IP;
  uint16_t destination_port = BOARD_PORT;
};

Bytes udp_frame(const Bytes& payload, const FrameOptions& options = {}) {
  Bytes frame;
  put(frame, options.destination_mac, 6);
  put(frame, HOST_MAC, 6);
  put(frame, 0x0800, 2);
  size_t ip = frame.size();
  put(frame, 0x4500, 2);
  put(frame, 20 + 8 + payload.size(), 2);
  put(frame, 0x1234, 2);
  put(frame, 0x4000, 2);
  put(frame, 0x4011, 2);
  put(frame, 0, 2);
  put(frame, HOST_IP, 4);
  put(frame, options.destination_ip, 4);
  uint16_t ip_sum = checksum(frame, ip, ip + 20);
  if (options.bad_ip_checksum) ip_sum ^= 0x0100;
  frame[ip + 10] = uint8_t(ip_sum >> 8);
  frame[ip + 11] = uint8_t(ip_sum);
  size_t udp = frame.size();
  put(frame, HOST_PORT, 2);
  put(frame, options.destination_port, 2);
  put(frame, 8 + payload.size(), 2);
  put(frame, 0, 2);
  frame.insert(frame.end(), payload.begin(), payload.end());
  uint32_t pseudo = (HOST_IP >> 16) + (HOST_IP & 0xFFFF) + (options.destination_ip >> 16) +
                    (options.destination_ip & 0xFFFF) + 17 + uint32_t(8 + payload.size());
  uint16_t udp_sum = checksum(frame, udp, frame.size(), pseudo);
  if (udp_sum == 0) udp_sum = 0xFFFF;
  if (options.bad_udp_checksum) udp_sum ^= 0x0010;
  if (options.zero_udp_checksum) udp_sum = 0;
  frame[udp + 6] = uint8_t(udp_sum >> 8);
  frame[udp + 7] = uint8_t(udp_sum);
  return frame;
}

Bytes arp_request(uint32_t target_ip) {
  Bytes frame;
  put(frame, 0xFFFFFFFFFFFFull, 6);
  put(frame, HOST_MAC, 6);
  put(frame, 0x0806, 2);
  put(frame, 0x0001, 2);
  put(frame, 0x0800, 2);
  put(frame, 0x0604, 2);
  put(frame, 0x0001, 2);
  put(frame, HOST_MAC, 6);
  put(frame, HOST_IP, 4);
  put(frame, 0, 6);
  put(frame, target_ip, 4);
  return frame;
}

Bytes request_payload(uint16_t seq, uint8_t opcode, uint32_t address, uint16_t length,
                      const std::vector<uint32_t>& data, uint16_t magic = 0x5346) {
  Bytes payload;
  put(payload, magic, 2);
  put(payload, seq, 2);
  payload.push_back(opcode);
  payload.push_back(0);
  put(payload, length, 2);
  put(payload, address, 4);
  for (uint32_t word : data) put(payload, word, 4);
  return payload;
}

struct Reply {
  uint16_t seq = 0;
  uint8_t opcode = 0;
  uint8_t status = 0;
  uint16_t length = 0;
  uint32_t address = 0;
  std::vector<uint32_t> data;
  std::string error;
};

// ----------------------------------------------------------------------------
// Bench: clocks, RGMII line and transmit monitor
// ----------------------------------------------------------------------------
struct LineByte {
  uint8_t data;
  bool valid;
  bool error;
};

class Bench {
 public:
  explicit Bench(int64_t core_phase = 0)
      : context_(new VerilatedContext), top_(new Vtb_eth(context_.get())) {
    next_core_ = CORE_HALF_PS + core_phase;
    top_->eth_reset = 1;
    top_->core_reset = 1;
    top_->core_locked = 1;
    top_->eth_clk = 0;
    top_->eth_clk90 = 0;
    top_->rgmii_rxc = 0;
    top_->core_clk = 0;
    top_->rgmii_rxd = 0;
    top_->rgmii_rx_ctl = 0;
    top_->eval();
    run(200000);
    top_->eth_reset = 0;
    run(100000);
    top_->core_reset = 0;
    run_until([&] { return top_->core_up == 1; }, 20 * US);
  }

  Vtb_eth& top() { return *top_; }
  int64_t now() const { return now_; }
  int64_t eth_cycles() const { return eth_cycles_; }
  int gap = 12;

  // one edge at a time, the PLL model's own edges included
  void step() {
    int64_t next = std::min({next_eth_, next_eth90_, next_rxc_, next_line_,
                             core_running_ ? next_core_ : INT64_MAX, core_release_});
    if (top_->eventsPending()) next = std::min(next, int64_t(top_->nextTimeSlot()));
    now_ = next;
    context_->time(uint64_t(now_));
    if (next_eth_ == now_) {
      top_->eth_clk = !top_->eth_clk;
      if (top_->eth_clk) ++eth_cycles_;
      next_eth_ += ETH_HALF_PS;
    }
    if (next_eth90_ == now_) {
      top_->eth_clk90 = !top_->eth_clk90;
      next_eth90_ += ETH_HALF_PS;
    }
    if (next_rxc_ == now_) {
      top_->rgmii_rxc = !top_->rgmii_rxc;
      next_line_ = now_ + LINE_SKEW_PS;
      next_rxc_ += top_->rgmii_rxc ? RXC_PERIOD_PS / 2 : RXC_PERIOD_PS - RXC_PERIOD_PS / 2;
    }
    if (next_line_ == now_) {
      drive_line();
      next_line_ = INT64_MAX;
    }
    if (core_running_ && next_core_ == now_) {
      top_->core_clk = !top_->core_clk;
      next_core_ += CORE_HALF_PS;
    }
    if (core_release_ == now_) {
      top_->core_reset = 0;
      core_release_ = INT64_MAX;
    }
    top_->eval();
    monitor();
  }

  void run(int64_t duration) {
    int64_t end = now_ + duration;
    while (now_ < end) step();
  }

  bool run_until(const std::function<bool()>& done, int64_t timeout) {
    int64_t end = now_ + timeout;
    while (now_ < end) {
      if (done()) return true;
      step();
    }
    return done();
  }

  // frame onto the line after the configured gap
  void send(const Bytes& frame, bool bad_fcs = false) {
    Bytes padded = frame;
    if (padded.size() < 60) padded.resize(60, 0);
    uint32_t fcs = crc32(padded, 0, padded.size());
    if (bad_fcs) fcs ^= 0x00010000u;
    int idle_needed = std::max(gap, 12);
    if (line_.empty()) idle_needed = std::max(0, idle_needed - int(std::min<int64_t>(idle_, 1 << 20)));
    for (int i = 0; i < idle_needed; ++i) line_.push_back({0, false, false});
    for (int i = 0; i < 7; ++i) line_.push_back({0x55, true, false});
    line_.push_back({0xD5, true, false});
    for (uint8_t byte : padded) line_.push_back({byte, true, false});
    for (int i = 0; i < 4; ++i) line_.push_back({uint8_t(fcs >> (8 * i)), true, false});
  }

  bool line_idle() const { return line_.empty(); }

  void stop_receive_clock() { next_rxc_ = INT64_MAX; }

  void start_receive_clock() {
    top_->rgmii_rxc = 0;
    next_rxc_ = now_ + RXC_PERIOD_PS / 2;
  }

  void stop_core_clock() {
    core_running_ = false;
    top_->core_locked = 0;
    top_->core_reset = 1;
  }

  void start_core_clock() {
    core_running_ = true;
    next_core_ = now_ + CORE_HALF_PS;
    top_->core_locked = 1;
    core_release_ = now_ + 64 * CORE_HALF_PS + 100;
  }

  void hold_core_reset(bool hold) {
    if (hold) {
      top_->core_reset = 1;
    } else {
      core_release_ = now_ + 1;
    }
  }

  void pulse_eth_reset() {
    top_->eth_reset = 1;
    run(10 * 2 * ETH_HALF_PS);
    top_->eth_reset = 0;
  }

  std::deque<Bytes> frames;
  std::vector<std::string> line_errors;

 private:
  void drive_line() {
    // levels of the edge just made
    bool rising = top_->rgmii_rxc;
    if (rising) {
      if (line_.empty()) {
        current_ = {0, false, false};
        ++idle_;
      } else {
        current_ = line_.front();
        line_.pop_front();
        idle_ = current_.valid ? 0 : idle_ + 1;
      }
      top_->rgmii_rxd = current_.data & 0xF;
      top_->rgmii_rx_ctl = current_.valid;
    } else {
      top_->rgmii_rxd = current_.data >> 4;
      top_->rgmii_rx_ctl = current_.valid ^ current_.error;
    }
  }

  void monitor() {
    bool txc = top_->rgmii_txc;
    if (txc == last_txc_) return;
    last_txc_ = txc;
    if (txc) {
      low_ = top_->rgmii_txd;
      enable_ = top_->rgmii_tx_ctl;
    } else {
      bool second = top_->rgmii_tx_ctl;
      if (enable_ != second) line_errors.push_back("transmit error signalled");
      if (enable_) {
        bytes_.push_back(uint8_t(low_ | (top_->rgmii_txd << 4)));
      } else if (!bytes_.empty()) {
        frames.push_back(bytes_);
        bytes_.clear();
      }
    }
  }

  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vtb_eth> top_;
  int64_t now_ = 0;
  int64_t eth_cycles_ = 0;
  int64_t next_eth_ = ETH_HALF_PS;
  int64_t next_eth90_ = ETH_HALF_PS + 1750;
  int64_t next_rxc_ = 1300;
  int64_t next_line_ = INT64_MAX;
  int64_t next_core_ = CORE_HALF_PS;
  int64_t core_release_ = INT64_MAX;
  bool core_running_ = true;
  std::deque<LineByte> line_;
  LineByte current_{0, false, false};
  int64_t idle_ = 1 << 20;
  bool last_txc_ = false;
  uint8_t low_ = 0;
  bool enable_ = false;
  Bytes bytes_;
};

// ----------------------------------------------------------------------------
// Transmitted frames
// ----------------------------------------------------------------------------
// strips preamble and check sequence, empty on error
Bytes unwrap(const Bytes& wire, std::string& error) {
  if (wire.size() < 8 + 64) {
    error = "frame too short";
    return {};
  }
  for (int i = 0; i < 7; ++i)
    if (wire[i] != 0x55) {
      error = "bad preamble";
      return {};
    }
  if (wire[7] != 0xD5) {
    error = "bad start delimiter";
    return {};
  }
  Bytes frame(wire.begin() + 8, wire.end() - 4);
  uint32_t fcs = uint32_t(wire[wire.size() - 4]) | uint32_t(wire[wire.size() - 3]) << 8 |
                 uint32_t(wire[wire.size() - 2]) << 16 | uint32_t(wire[wire.size() - 1]) << 24;
  if (crc32(frame, 0, frame.size()) != fcs) {
    error = "bad frame check sequence";
    return {};
  }
  return frame;
}

Reply parse_reply(const Bytes& wire) {
  Reply reply;
  Bytes frame = unwrap(wire, reply.error);
  if (!reply.error.empty()) return reply;
  if (get(frame, 0, 6) != HOST_MAC || get(frame, 6, 6) != BOARD_MAC || get(frame, 12, 2) != 0x0800) {
    reply.error = "bad Ethernet header";
    return reply;
  }
  if (checksum(frame, 14, 34) != 0 || frame[14] != 0x45 || frame[23] != 17 ||
      get(frame, 26, 4) != BOARD_IP || get(frame, 30, 4) != HOST_IP) {
    reply.error = "bad IPv4 header";
    return reply;
  }
  size_t ip_length = get(frame, 16, 2);
  size_t udp_length = get(frame, 38, 2);
  if (get(frame, 34, 2) != BOARD_PORT || get(frame, 36, 2) != HOST_PORT ||
      get(frame, 40, 2) != 0 || udp_length != ip_length - 20 || 14 + ip_length > frame.size()) {
    reply.error = "bad UDP header";
    return reply;
  }
  if (get(frame, 42, 2) != 0x5366) {
    reply.error = "bad reply magic";
    return reply;
  }
  reply.seq = uint16_t(get(frame, 44, 2));
  reply.opcode = frame[46];
  reply.status = frame[47];
  reply.length = uint16_t(get(frame, 48, 2));
  reply.address = uint32_t(get(frame, 50, 4));
  if (udp_length != 8 + 12 + 4u * reply.length) {
    reply.error = "reply size does not match its length";
    return reply;
  }
  for (int i = 0; i < reply.length; ++i) reply.data.push_back(uint32_t(get(frame, 54 + 4 * i, 4)));
  return reply;
}

// ----------------------------------------------------------------------------
// Host
// ----------------------------------------------------------------------------
const std::map<std::string, int> OPCODES = {{"status", 0},      {"read", 1},
                                            {"write", 2},       {"block_read", 3},
                                            {"block_write", 4}, {"run_state", 5}};
const std::map<std::string, int> STATUSES = {
    {"OK", 0},          {"RUNNING", 1},   {"DRAINING", 2},  {"IN_RESET", 3},
    {"BAD_ADDRESS", 4}, {"BAD_VALUE", 5}, {"READ_ONLY", 6}, {"BUSY", 7},
    {"BAD_OPCODE", 16}, {"BAD_LENGTH", 17}};

std::string describe(const Reply& reply) {
  char text[128];
  std::snprintf(text, sizeof text, "seq %04X opcode %d status %d length %d", reply.seq,
                reply.opcode, reply.status, reply.length);
  std::string out = text;
  for (uint32_t word : reply.data) {
    std::snprintf(text, sizeof text, " %08X", word);
    out += text;
  }
  if (!reply.error.empty()) out += " (" + reply.error + ")";
  return out;
}

void send_request(Bench& bench, uint16_t seq, int opcode, uint32_t address, uint16_t length,
                  const std::vector<uint32_t>& data) {
  bench.send(udp_frame(request_payload(seq, uint8_t(opcode), address, length, data)));
}

// next frame from the board within the timeout
bool next_frame(Bench& bench, Bytes& frame, int64_t timeout) {
  if (!bench.run_until([&] { return !bench.frames.empty(); }, timeout)) return false;
  frame = bench.frames.front();
  bench.frames.pop_front();
  return true;
}

bool next_reply(Bench& bench, Reply& reply, int64_t timeout) {
  Bytes frame;
  if (!next_frame(bench, frame, timeout)) return false;
  reply = parse_reply(frame);
  return true;
}

bool transact(Bench& bench, uint16_t seq, int opcode, uint32_t address, uint16_t length,
              const std::vector<uint32_t>& data, Reply& reply) {
  send_request(bench, seq, opcode, address, length, data);
  return next_reply(bench, reply, 200 * US) && reply.error.empty() && reply.seq == seq;
}

// ----------------------------------------------------------------------------
// Control test sequences
// ----------------------------------------------------------------------------
struct Step {
  int line;
  std::vector<std::string> words;
};

struct Expectation {
  int seq;
  int opcode;
  int status;
  std::vector<std::string> data;
};

bool parse_expectation(const std::vector<std::string>& words, Expectation& out) {
  if (words.size() < 4) return false;
  auto opcode = OPCODES.find(words[2]);
  auto status = STATUSES.find(words[3]);
  if (opcode == OPCODES.end() || status == STATUSES.end()) return false;
  out.seq = std::stoi(words[1], nullptr, 16);
  out.opcode = opcode->second;
  out.status = status->second;
  out.data.assign(words.begin() + 4, words.end());
  return true;
}

bool matches(const Expectation& expect, const Reply& reply) {
  if (!reply.error.empty() || reply.seq != expect.seq || reply.opcode != expect.opcode ||
      reply.status != expect.status || reply.data.size() != expect.data.size())
    return false;
  for (size_t i = 0; i < expect.data.size(); ++i)
    if (expect.data[i] != "*" && std::stoul(expect.data[i], nullptr, 16) != reply.data[i]) return false;
  return true;
}

// one pass of a sequence, false with a message on the first mismatch
bool replay(const std::vector<Step>& steps, int sweep_gap, std::string& message) {
  Bench bench;
  std::vector<Expectation> allowed;
  int gap = 12;

  auto fail = [&](const Step& step, const std::string& text) {
    message = "line " + std::to_string(step.line) + ": " + text;
    return false;
  };

  for (const Step& step : steps) {
    const auto& words = step.words;
    const std::string& command = words[0];

    if (command == "sweep") continue;

    if (command == "gap") {
      gap = (words.at(1) == "sweep") ? sweep_gap : std::stoi(words.at(1));
      bench.gap = gap;
    } else if (command == "send") {
      if (words.size() < 5 || OPCODES.find(words[2]) == OPCODES.end())
        return fail(step, "unreadable send");
      std::vector<uint32_t> data;
      for (size_t i = 5; i < words.size(); ++i) data.push_back(std::stoul(words[i], nullptr, 16));
      send_request(bench, uint16_t(std::stoi(words[1], nullptr, 16)), OPCODES.at(words[2]),
                   std::stoul(words[3], nullptr, 16), uint16_t(std::stoi(words[4], nullptr, 16)),
                   data);
    } else if (command == "allow") {
      Expectation expect;
      if (!parse_expectation(words, expect)) return fail(step, "unreadable allow");
      allowed.push_back(expect);
    } else if (command == "expect" && words.size() == 2 && words[1] == "none") {
      int64_t end = bench.now() + 100 * US;
      while (bench.now() < end) {
        Reply reply;
        if (!next_reply(bench, reply, end - bench.now())) break;
        auto allow = std::find_if(allowed.begin(), allowed.end(),
                                  [&](const Expectation& e) { return matches(e, reply); });
        if (allow == allowed.end()) return fail(step, "unexpected reply " + describe(reply));
        allowed.erase(allow);
      }
      allowed.clear();
    } else if (command == "expect") {
      Expectation expect;
      if (!parse_expectation(words, expect)) return fail(step, "unreadable expect");
      while (true) {
        Reply reply;
        if (!next_reply(bench, reply, 200 * US)) return fail(step, "no reply");
        if (matches(expect, reply)) break;
        auto allow = std::find_if(allowed.begin(), allowed.end(),
                                  [&](const Expectation& e) { return matches(e, reply); });
        if (allow == allowed.end()) return fail(step, "got " + describe(reply));
        allowed.erase(allow);
      }
      allowed.clear();
    } else if (command == "wait") {
      bench.run(std::stoll(words.at(1)) * US);
    } else if (command == "crossing_clock") {
      if (words.at(1) == "stop")
        bench.stop_core_clock();
      else if (words.at(1) == "start")
        bench.start_core_clock();
      else
        return fail(step, "unreadable crossing_clock");
    } else if (command == "wait_core_up") {
      if (!bench.run_until([&] { return bench.top().core_up == 1; }, 100 * US))
        return fail(step, "core domain not up");
    } else {
      return fail(step, "unknown step " + command);
    }
  }
  if (!bench.line_errors.empty()) {
    message = bench.line_errors.front();
    return false;
  }
  return true;
}

void run_case(const std::filesystem::path& path) {
  std::ifstream file(path);
  std::string name = path.stem().string();
  if (!file) {
    check(name, false, "cannot read " + path.string());
    return;
  }
  std::vector<Step> steps;
  int sweep_first = -1, sweep_last = -1;
  std::string text;
  for (int line = 1; std::getline(file, text); ++line) {
    text = text.substr(0, text.find('#'));
    std::istringstream words_in(text);
    Step step{line, {}};
    for (std::string word; words_in >> word;) step.words.push_back(word);
    if (step.words.empty()) continue;
    if (step.words[0] == "sweep") {
      sweep_first = std::stoi(step.words.at(1));
      sweep_last = std::stoi(step.words.at(2));
    }
    steps.push_back(step);
  }

  if (sweep_first < 0) {
    std::string message;
    bool ok = replay(steps, 0, message);
    check(name, ok, message);
    return;
  }
  int failures = 0;
  std::string first_message;
  for (int gap = sweep_first; gap <= sweep_last; ++gap) {
    std::string message;
    if (!replay(steps, gap, message)) {
      if (failures++ == 0) first_message = "gap " + std::to_string(gap) + ", " + message;
    }
  }
  check(name + " (gaps " + std::to_string(sweep_first) + " to " + std::to_string(sweep_last) + ")",
        failures == 0,
        failures ? std::to_string(failures) + " gaps failed, first " + first_message : "");
}

// ----------------------------------------------------------------------------
// Directed tests
// ----------------------------------------------------------------------------
uint32_t read_word(Bench& bench, uint16_t seq, uint32_t address, int* status = nullptr) {
  Reply reply;
  bool ok = transact(bench, seq, 1, address, 1, {}, reply);
  if (status) *status = ok ? reply.status : -1;
  return (ok && reply.data.size() == 1) ? reply.data[0] : 0xDEADDEADu;
}

int write_word(Bench& bench, uint16_t seq, uint32_t address, uint32_t value) {
  Reply reply;
  return transact(bench, seq, 2, address, 1, {value}, reply) ? reply.status : -1;
}

int run_state_request(Bench& bench, uint16_t seq, uint32_t value) {
  Reply reply;
  return transact(bench, seq, 5, 0x17, 1, {value}, reply) ? reply.status : -1;
}

void test_arp() {
  Bench bench;
  bench.send(arp_request(BOARD_IP));
  Bytes wire;
  std::string error;
  bool got = next_frame(bench, wire, 50 * US);
  Bytes frame = got ? unwrap(wire, error) : Bytes{};
  bool ok = got && error.empty() && frame.size() >= 42 && get(frame, 0, 6) == HOST_MAC &&
            get(frame, 6, 6) == BOARD_MAC && get(frame, 12, 2) == 0x0806 &&
            get(frame, 14, 8) == 0x0001080006040002ull && get(frame, 22, 6) == BOARD_MAC &&
            get(frame, 28, 4) == BOARD_IP && get(frame, 32, 6) == HOST_MAC &&
            get(frame, 38, 4) == HOST_IP;
  check("arp_reply", ok, got ? error : "no reply");

  bench.send(arp_request(BOARD_IP + 1));
  check("arp_other_address_ignored", !next_frame(bench, wire, 30 * US));
}

void test_dropped_frames() {
  Bench bench;
  Bytes request = udp_frame(request_payload(1, 1, 0x45, 1, {}));
  Bytes wire;

  bench.send(request, true);
  check("bad_fcs_dropped", !next_frame(bench, wire, 30 * US));

  FrameOptions bad_ip;
  bad_ip.bad_ip_checksum = true;
  bench.send(udp_frame(request_payload(1, 1, 0x45, 1, {}), bad_ip));
  check("bad_ip_checksum_dropped", !next_frame(bench, wire, 30 * US));

  FrameOptions bad_udp;
  bad_udp.bad_udp_checksum = true;
  bench.send(udp_frame(request_payload(1, 1, 0x45, 1, {}), bad_udp));
  check("bad_udp_checksum_dropped", !next_frame(bench, wire, 30 * US));

  FrameOptions other;
  other.destination_port = BOARD_PORT + 1;
  bench.send(udp_frame(request_payload(1, 1, 0x45, 1, {}), other));
  other = FrameOptions{};
  other.destination_mac = BOARD_MAC + 1;
  bench.send(udp_frame(request_payload(1, 1, 0x45, 1, {}), other));
  other = FrameOptions{};
  other.destination_ip = BOARD_IP + 1;
  bench.send(udp_frame(request_payload(1, 1, 0x45, 1, {}), other));
  check("other_port_mac_ip_dropped", !next_frame(bench, wire, 30 * US));

  // malformed datagrams are counted
  bench.send(udp_frame(request_payload(1, 1, 0x45, 1, {}, 0x1234)));
  bench.send(udp_frame(request_payload(1, 2, 0x45, 1, {})));
  bench.send(udp_frame(Bytes{0x53, 0x46, 0x00}));
  check("malformed_dropped", !next_frame(bench, wire, 30 * US));

  // an unchecked datagram with a zero UDP checksum is accepted
  FrameOptions zero;
  zero.zero_udp_checksum = true;
  bench.send(udp_frame(request_payload(1, 3, 0x41, 4, {}), zero));
  Reply reply;
  bool got = next_reply(bench, reply, 50 * US);
  check("counters_after_drops",
        got && reply.error.empty() && reply.status == 0 && reply.data.size() == 4 &&
            reply.data[0] == 0 && reply.data[3] == 3,
        describe(reply));
}

void test_opcode_length_status() {
  Bench bench;
  Reply reply;
  bool ok = transact(bench, 1, 9, 0x45, 1, {}, reply) && reply.status == 16 && reply.length == 0;
  ok = ok && transact(bench, 2, 1, 0x45, 2, {}, reply) && reply.status == 17;
  ok = ok && transact(bench, 3, 3, 0x45, 0, {}, reply) && reply.status == 17;
  ok = ok && transact(bench, 4, 3, 0x45, 257, {}, reply) && reply.status == 17;
  check("bad_opcode_and_length", ok, describe(reply));

  // the status opcode is answered and stores nothing
  ok = transact(bench, 5, 2, 0x45, 1, {0x1111}, reply) && reply.status == 0;
  ok = ok && transact(bench, 0x77, 0, 0, 1, {}, reply) && reply.status == 0 &&
       reply.data.size() == 1 && reply.data[0] == 0x00050001u;
  ok = ok && transact(bench, 5, 2, 0x45, 1, {0x1111}, reply) && reply.status == 0 &&
       reply.opcode == 2;
  ok = ok && read_word(bench, 6, 0x42) == 1;
  check("status_opcode_not_stored", ok, describe(reply));

  // a snapshot block ends at what one 1,500-byte datagram carries
  ok = transact(bench, 7, 3, 0x01000000, 183, {}, reply) && reply.status == 17;
  ok = ok && transact(bench, 8, 3, 0x01000000, 182, {}, reply) && reply.status != 17;
  check("snapshot_block_limit", ok, describe(reply));
}

void test_readback() {
  Bench bench;
  uint16_t seq = 1;
  std::string where;
  auto expect = [&](const char* label, bool ok) {
    if (!ok && where.empty()) where = label;
  };
  expect("BOARD_ID", read_word(bench, seq++, 0x000000) == 0x42534631u);
  expect("MAC", read_word(bench, seq++, 0x000046) == 0x0242u && read_word(bench, seq++, 0x000047) == 0x53460001u);
  expect("IP and port", read_word(bench, seq++, 0x000048) == BOARD_IP && read_word(bench, seq++, 0x000049) == BOARD_PORT);
  expect("scratch", write_word(bench, seq++, 0x45, 0xA5A55A5Au) == 0 && read_word(bench, seq++, 0x45) == 0xA5A55A5Au);
  expect("read-only", write_word(bench, seq++, 0x0, 1) == 6);
  expect("RESET_CTRL", write_word(bench, seq++, 0x2, 0x5) == 0 && read_word(bench, seq++, 0x2) == 5 &&
                       bench.top().reset_control == 5);
  expect("RESET_CTRL clear", write_word(bench, seq++, 0x2, 0) == 0);
  expect("LATENCY running", write_word(bench, seq++, 0x10, 50) == 1);
  expect("configure", run_state_request(bench, seq++, 0) == 0 && read_word(bench, seq++, 0x1) == 0);
  int close_status = write_word(bench, seq++, 0x12, 20);
  int latency_status = write_word(bench, seq++, 0x10, 50);
  uint32_t latency = read_word(bench, seq++, 0x10);
  expect("LATENCY 50", close_status == 0 && latency_status == 0 && latency == 50);
  expect("LATENCY 39", write_word(bench, seq++, 0x10, 39) == 5 && read_word(bench, seq++, 0x10) == 50);
  expect("LATENCY 40", write_word(bench, seq++, 0x10, 40) == 5 && read_word(bench, seq++, 0x10) == 50);
  // K 40, CLOSE 12: L 41 gives CLOSE <= 13
  expect("LATENCY 41", write_word(bench, seq++, 0x12, 12) == 0 && write_word(bench, seq++, 0x10, 41) == 0 &&
                       write_word(bench, seq++, 0x10, 50) == 0 && write_word(bench, seq++, 0x12, 20) == 0);
  expect("CLOSE 55, MAX_REMOVE 3", write_word(bench, seq++, 0x12, 55) == 5 && write_word(bench, seq++, 0x13, 3) == 5);
  // K 40, L 60: CLOSE <= K + L - 68 = 32 and K + L - CLOSE <= 99
  expect("CLOSE 32", write_word(bench, seq++, 0x10, 60) == 0 && write_word(bench, seq++, 0x12, 32) == 0 &&
                     write_word(bench, seq++, 0x12, 33) == 5 && read_word(bench, seq++, 0x12) == 32);
  expect("CLOSE 1", write_word(bench, seq++, 0x12, 1) == 0 && write_word(bench, seq++, 0x12, 0) == 5 &&
                    read_word(bench, seq++, 0x12) == 1 && write_word(bench, seq++, 0x12, 32) == 0);
  expect("LINK_OFFSET 5", write_word(bench, seq++, 0x25, 0x123) == 0 && read_word(bench, seq++, 0x25) == 0x123);
  int status = 0;
  read_word(bench, seq++, 0x2C, &status);
  expect("hole", status == 4);
  read_word(bench, seq++, 0x02000000, &status);
  expect("space", status == 4);
  expect("RUN", read_word(bench, seq++, 0x17) == 0 && run_state_request(bench, seq++, 1) == 0 &&
                read_word(bench, seq++, 0x17) == 1);
  bool ok = where.empty();
  check("register_readback", ok, where);

  // full-length block access to a table
  ok = run_state_request(bench, seq++, 0) == 0;
  std::vector<uint32_t> data;
  for (int i = 0; i < 256; ++i) data.push_back(0x80000000u + uint32_t(i) * 0x01010101u);
  Reply reply;
  ok = ok && transact(bench, seq++, 4, 0x010100, 256, data, reply) && reply.status == 0;
  ok = ok && transact(bench, seq++, 3, 0x010100, 256, {}, reply) && reply.status == 0 &&
       reply.data == data;
  ok = ok && bench.top().table_writes == 256;
  check("block_256_words", ok, describe(reply).substr(0, 60));
}

void test_duplicate_and_refusal() {
  Bench bench;
  Reply first, second;
  bool ok = transact(bench, 1, 2, 0x010005, 1, {0x1234}, first) && first.status == 1;
  check("table_write_refused_running", ok && bench.top().table_writes == 0, describe(first));

  ok = run_state_request(bench, 2, 0) == 0;
  ok = ok && transact(bench, 3, 2, 0x010005, 1, {0xABCD}, first) && first.status == 0;
  ok = ok && transact(bench, 3, 2, 0x010005, 1, {0xABCD}, second) && second.status == 0;
  uint32_t writes = bench.top().table_writes;
  Reply counts;
  ok = ok && transact(bench, 4, 3, 0x41, 2, {}, counts) && counts.data.size() == 2 &&
       counts.data[0] == 3 && counts.data[1] == 1;
  check("duplicate_not_executed_twice", ok && writes == 1, describe(counts));
}

// write refused while the core is held in reset, accepted in the first
// cycle after the ready flag arrives
void test_core_reset() {
  {
    Bench bench;
    bool ok = run_state_request(bench, 1, 0) == 0;
    bench.hold_core_reset(true);
    bench.run(1 * US);
    ok = ok && write_word(bench, 2, 0x010007, 0x55) == 3 && bench.top().table_writes == 0;
    ok = ok && write_word(bench, 3, 0x10, 50) == 3 && read_word(bench, 4, 0x10) == 60;
    bench.hold_core_reset(false);
    ok = ok && bench.run_until([&] { return bench.top().core_up == 1; }, 10 * US);
    ok = ok && read_word(bench, 5, 0x010007) == 0 && write_word(bench, 6, 0x010007, 0x66) == 0 &&
         read_word(bench, 7, 0x010007) == 0x66 && bench.top().table_writes == 1;
    check("write_refused_in_core_reset", ok);
  }

  // measure when the bridge starts after the end of a request frame
  int64_t start_delay = -1;
  {
    Bench bench;
    run_state_request(bench, 1, 0);
    send_request(bench, 2, 2, 0x010007, 1, {0x77});
    bench.run_until([&] { return bench.line_idle(); }, 50 * US);
    int64_t sent = bench.now();
    bench.run_until([&] { return bench.top().bridge_start == 1; }, 50 * US);
    start_delay = bench.now() - sent;
  }

  // release the reset in 1 ns steps around the time that brings the
  // ready flag to the bridge together with the request
  int refused = 0, accepted = 0, first_cycle = 0, wrong = 0;
  for (int offset = -60; offset <= 60; ++offset) {
    Bench bench((offset + 60) * 7919 % 12500);
    run_state_request(bench, 1, 0);
    bench.hold_core_reset(true);
    bench.run(1 * US);
    send_request(bench, 2, 2, 0x010007, 1, {0x77});
    bench.run_until([&] { return bench.line_idle(); }, 50 * US);
    int64_t release = bench.now() + start_delay + offset * 1000 - 9 * 2 * ETH_HALF_PS;
    bench.run_until([&] { return bench.now() >= release; }, 50 * US);
    bench.hold_core_reset(false);
    int64_t up_cycle = -1, launch_cycle = -1;
    bench.run_until(
        [&] {
          if (up_cycle < 0 && bench.top().core_up) up_cycle = bench.eth_cycles();
          if (launch_cycle < 0 && bench.top().bridge_start) launch_cycle = bench.eth_cycles();
          return !bench.frames.empty();
        },
        50 * US);
    Reply reply;
    if (!next_reply(bench, reply, 1 * US) || !reply.error.empty()) {
      ++wrong;
      continue;
    }
    uint32_t writes = bench.top().table_writes;
    uint32_t value = read_word(bench, 3, 0x010007);
    if (reply.status == 3 && writes == 0 && value == 0) {
      ++refused;
    } else if (reply.status == 0 && writes == 1 && value == 0x77) {
      ++accepted;
      if (launch_cycle >= 0 && launch_cycle == up_cycle) ++first_cycle;
    } else {
      ++wrong;
    }
  }
  check("core_reset_release_sweep", wrong == 0 && refused > 0 && accepted > 0 && first_cycle > 0,
        "refused " + std::to_string(refused) + ", accepted " + std::to_string(accepted) +
            ", accepted in the first ready cycle " + std::to_string(first_cycle) + ", wrong " +
            std::to_string(wrong) + ", start delay " + std::to_string(start_delay));
}

void test_eth_reset() {
  Bench bench;
  bool ok = write_word(bench, 0x20, 0x45, 7) == 0;
  // reset while a block read is on its way
  send_request(bench, 0x21, 3, 0x40, 6, {});
  bench.run(3 * US);
  bench.pulse_eth_reset();
  bench.run(30 * US);
  bench.frames.clear();
  Reply reply;
  ok = ok && transact(bench, 0x5, 0, 0, 1, {}, reply) && reply.data.size() == 1 &&
       reply.data[0] == 0;
  // the stored reply is gone, so the same number executes again
  ok = ok && transact(bench, 0x20, 1, 0x41, 1, {}, reply) && reply.data.size() == 1 &&
       reply.data[0] == 0 && read_word(bench, 0x22, 0x45) == 7;
  check("eth_reset_mid_traffic", ok, describe(reply));
}

void test_drain_clock_loss() {
  Bench bench;
  send_request(bench, 1, 5, 0x17, 1, {0});
  bench.run_until([&] { return bench.top().bridge_start == 1; }, 50 * US);
  bench.run(US / 2);
  bench.stop_core_clock();
  Reply reply;
  bool ok = next_reply(bench, reply, 50 * US) && reply.status == 3;
  bench.run(5 * US);
  bench.start_core_clock();
  ok = ok && bench.run_until([&] { return bench.top().core_up == 1; }, 20 * US);
  bench.run(3 * US);
  ok = ok && read_word(bench, 2, 0x1) == 0;
  check("drain_clock_loss", ok, describe(reply));
}

}  // namespace

// The receive clock stops in the middle of a request. The receive PLL drops
// its lock, the request is lost, and the frames stored before are kept.
void test_receive_clock_loss() {
  Bench bench;
  bool ok = write_word(bench, 1, 0x45, 9) == 0;
  send_request(bench, 2, 1, 0x45, 1, {});
  bench.run(300000);
  bench.stop_receive_clock();
  bench.run(5 * US);
  bench.start_receive_clock();
  Reply reply;
  bool lost = !next_reply(bench, reply, 20 * US);
  ok = ok && lost && read_word(bench, 3, 0x45) == 9;
  check("receive_clock_loss", ok, lost ? "" : describe(reply));
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string cases = argc > 1 ? argv[1] : "tests/cases";

  std::vector<std::filesystem::path> files;
  if (std::filesystem::is_directory(cases))
    for (const auto& entry : std::filesystem::directory_iterator(cases)) {
      std::string name = entry.path().filename().string();
      if (name.rfind("control_", 0) == 0 && entry.path().extension() == ".txt")
        files.push_back(entry.path());
    }
  std::sort(files.begin(), files.end());
  check("control_cases_found", !files.empty(), cases);
  for (const auto& path : files) run_case(path);

  test_arp();
  test_dropped_frames();
  test_opcode_length_status();
  test_readback();
  test_duplicate_and_refusal();
  test_core_reset();
  test_eth_reset();
  test_drain_clock_loss();
  test_receive_clock_loss();

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
