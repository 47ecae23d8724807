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

// Coverage the case must reach, read from the model's counters
struct CounterFloor {
  std::string name;
  uint64_t minimum;
};

// One request of the control host. The host sends it once its pin crossing
// has begun and the previous reply has come, or right behind the previous
// request when behind is set.
struct HostStep {
  enum Model { kNoModel, kRunStop, kRunStart, kConfigureWrite, kResetHold, kResetRelease };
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
  std::string label;
};

// A block read of BIT_SLIPS of every link, before the first training window
// (window_end -1) or after the window that ends in front-end crossing
// window_end; the differences place each receiver's slips
struct SlipRead {
  int64_t window_end;
  std::string label;
};

struct Stimulus {
  std::string name;
  uint64_t seed = 0;
  sf::Registers registers;
  int64_t end_crossing = 0;

  std::vector<uint32_t> sector_words;          // by pin crossing
  std::vector<bool> sector_word_sent;          // false while the sender is off
  std::vector<std::vector<std::pair<uint32_t, int64_t>>> hits;  // by link
  std::vector<ChannelSettings> channels;       // by link
  std::vector<Window> windows;                 // front-end crossings
  std::vector<std::pair<int, int64_t>> header_errors;  // link, frame index
  std::vector<ClockGap> clock_gaps;      // bc_clk stopped; the model is told
  std::vector<ClockGap> core_resets;     // core domain held in reset
  std::vector<int64_t> board_starts;           // first pin crossing per model
  std::vector<CompareRange> compare;
  std::vector<Expectation> expect;
  std::vector<CounterFloor> floors;
  std::vector<HostStep> host;
  int64_t quiet_end = -1;  // end of the crossings kept free of candidates
  // Table words written in the configure state and kept. A second model
  // built with them answers the output crossings from tables_from on.
  std::vector<std::pair<uint32_t, uint32_t>> table_writes;  // address, word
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
