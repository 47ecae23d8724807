// ============================================================================
// tb_scenario.hpp
// Named top-level cases and their stimulus
// ============================================================================
#pragma once

#include <cstdint>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "sf_model.hpp"
#include "tb_eth.hpp"
#include "tb_links.hpp"

namespace tb {

// ---------------------------------------------------------------------------
// Expected frame fields from the specification alone
// ---------------------------------------------------------------------------
struct Expectation {
  int64_t crossing;  // output pin crossing
  bool valid;
  bool processed;
  int tag;
  std::string why;
};

// One model instance answers the pin crossings first..last.
struct CompareRange {
  int board;
  int64_t first;
  int64_t last;
};

struct ClockGap {
  int64_t first_crossing;  // bc_clk held low from the start of this crossing
  int64_t end_crossing;    // and running again from the start of this one
};

// sector_clk held low at bits first_bit to first_bit + bits - 1 of the
// sector word of one crossing
struct SectorGlitch {
  int64_t crossing;
  int first_bit;
  int bits;
};

// A table word written by the host
struct TableWrite {
  uint32_t address;
  uint32_t word;
  std::string group;
};

// Coverage the case must reach, read from the model's counters
struct CounterFloor {
  std::string name;
  uint64_t minimum;
};

// One request of the control host. The host sends it once its pin crossing
// has begun and the previous reply has come, or right behind the previous
// request when behind is set.
struct HostStep {
  enum Model { kNoModel, kRunStop, kRunStart, kConfigureWrite, kResetHold, kResetRelease, kSramReset };
  int64_t crossing = 0;
  bool behind = false;
  Request request;                  // seq is given by the host
  std::vector<int> accept;          // statuses accepted, any when empty
  std::vector<int64_t> expect;      // read data, -1 for any word, unchecked when empty
  uint32_t mask = 0, value = 0;     // read word AND mask must equal value
  int64_t at_least = -1;            // read word must reach this
  std::string model_counter;        // read word equals this model counter at the end
  std::vector<std::string> model_counters;  // block read words, "-" unchecked
  Model model = kNoModel;           // what the model is told of the request
  // Lanes that may fall quiet around the request: an output reset from its
  // request to the reply of the next kLanesStart, a realignment from the
  // request to its reply. A frame sent meanwhile is still compared.
  enum Lanes { kLanesKept, kLanesStop, kLanesStart, kLanesRealign };
  Lanes lanes = kLanesKept;
  std::string label;
};

// A block read of BIT_SLIPS of every link, before the first training window
// (window_end -1) or after the window that ends in front-end crossing
// window_end; the differences place each receiver's slips
struct SlipRead {
  int64_t window_end;
  std::string label;
};

// A capture started by the host step start_label and ended by its count
// (kCount), by SNAPSHOT_CTRL = 2 (kStop) or by RUN = 0 (kAbort) in the host
// step end_label. Its memory at base is read from the board's SRAM: header
// word 3 must carry status in bits 16:12, the seed words must be those of
// capture crossings Z0 to the last one, and with model set every word must
// equal the model's snapshot. A replay of it is the host step replay_label,
// and it counts in COMPARED what the model's replay compares, or nothing
// when compared is false. The replay reads the whole snapshot at the pins,
// or a first part of it when replay_whole is false. A capture with
// reset_label is cut off by the core reset (kResetHold) or SRAM reset
// (kSramReset) of that host step, in its seed tail when tail_reset is set:
// header words 3 and 4 must stay as written at Z1 and the words written
// must be the start of the model's.
struct Capture {
  enum End { kCount, kStop, kAbort };
  std::string start_label;
  End end = kCount;
  std::string end_label;
  uint32_t base = 0;   // CAPTURE_BASE, a multiple of 8
  int crossings = 0;   // CAPTURE_CROSSINGS
  int status = 0;      // SNAPSHOT_STATUS bits 3 to 7 at the stop
  bool model = true;
  std::string replay_label;
  bool compared = true;
  bool replay_whole = true;
  std::string reset_label;
  bool tail_reset = false;
};

struct Stimulus {
  std::string name;
  uint64_t seed = 0;
  sf::Registers registers;
  int64_t end_crossing = 0;

  std::vector<uint32_t> sector_words;          // by pin crossing
  std::vector<bool> sector_word_sent;          // false where no word reaches the receiver
  std::vector<std::vector<std::pair<uint32_t, int64_t>>> hits;  // by link
  std::vector<ChannelSettings> channels;       // by link
  std::vector<Window> windows;                 // front-end crossings
  std::vector<std::pair<int, int64_t>> header_errors;  // link, frame index
  std::vector<ClockGap> clock_gaps;      // bc_clk stopped; the model is told
  std::vector<ClockGap> core_resets;     // core domain held in reset
  // sector_clk held low; the sector link aligns again within align_limit
  // crossings of the end, on idle words, at a crossing placed from the pins
  std::vector<ClockGap> sector_stops;
  // sector_clk held low for less than a crossing; the link is dropped on
  // its CRC errors and aligns again within align_limit crossings
  std::vector<SectorGlitch> sector_glitches;
  int64_t align_limit = 0;
  // From power-up to power_up_traffic the sector lanes send good idle
  // words, and the link must align on them within power_up_align_limit
  // crossings of the core release, both placed from the pins; a limit of 0
  // leaves the power-up unchecked
  int64_t power_up_align_limit = 0;
  int64_t power_up_traffic = 0;
  std::vector<int64_t> board_starts;           // first pin crossing per model
  std::vector<CompareRange> compare;
  std::vector<Expectation> expect;
  std::vector<CounterFloor> floors;
  std::vector<HostStep> host;
  std::vector<Capture> captures;
  int64_t quiet_end = -1;  // end of the crossings kept free of candidates
  // Table words written in the configure state and kept. A second model
  // built with them answers the output crossings from tables_from on, and
  // the writes of each group must change some of its frames.
  std::vector<TableWrite> table_writes;
  int64_t tables_from = -1;
  // the host clears the counters before this crossing and after every event
  // that the model counts up to it, -1 none
  int64_t counters_cleared = -1;
  SectorSettings sector;
  std::vector<SlipRead> slip_reads;
  uint64_t min_slips = 0;      // slips every drifting link must make
  uint64_t max_slips = UINT64_MAX;  // and may make at most
  bool check_held = false;     // no hit held by training may be on time
  std::string blocked;  // reason the case cannot run, empty when it can

  // figures
  uint64_t candidates = 0;
  uint64_t hits_generated = 0;
  uint64_t hits_in_windows = 0;
};

struct CaseOptions {
  bool long_run = false;
  int64_t startup_crossings = 3500;  // link-up before the first resynchronization
  int64_t sector_phase_ps = -1;      // sector phase of a sweep point
};

// a request of the host with the statuses it accepts
HostStep host_step(int64_t crossing, Opcode opcode, uint32_t address,
                   std::vector<uint32_t> data, std::vector<int> accept,
                   const std::string& label);

std::vector<std::string> case_names();
bool build_case(const std::string& name, const CaseOptions& options,
                const sf::Tables& tables, Stimulus* stimulus);

}  // namespace tb
