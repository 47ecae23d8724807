// ============================================================================
// tb_links.cpp
// Hit-link channel model with drift and receiver timing
// ============================================================================
#include "tb_links.hpp"

#include <cmath>

namespace tb {

HitLink::HitLink(int link, const ChannelSettings& channel, const RxTiming& rx,
                 int64_t origin_ps)
    : link_(link), channel_(channel), rx_(rx), origin_ps_(origin_ps) {
  delay_ps_ = channel_.cable_bits * double(kHitBitPs) + channel_.phase_ps;
  next_delay_ps_ = delay_ps_;
  retrain();
  compute_next();
}

void HitLink::add_hit(uint32_t word, int64_t ready_bit) {
  hits_.emplace_back(word, ready_bit);
}

void HitLink::add_window(const Window& window) { windows_.push_back(window); }

void HitLink::corrupt_header(int64_t frame_index) { corrupt_.insert(frame_index); }

bool HitLink::in_window(int64_t crossing) const {
  for (const Window& window : windows_)
    if (crossing >= window.first_crossing && crossing < window.end_crossing) return true;
  return false;
}

void HitLink::retrain() {
  int64_t point = std::llround(delay_ps_) + kLinkUpDelayPs - rx_.sample_phase_ps;
  sample_offset_ = -floor_div(-point, kHitBitPs);
  on_link_up_point_ = point % kHitBitPs == 0;
}

// phase step of the gap drift taken at the start of this crossing
double HitLink::gap_step(int64_t crossing) const {
  if (channel_.drift_ps_per_gap == 0.0) return 0.0;
  int steps = channel_.drift_gap_steps;

  // steps placed before each window
  if (channel_.drift_gap_from > 0) {
    int64_t span = channel_.drift_gap_from - channel_.drift_gap_to;
    for (const Window& window : windows_) {
      int64_t first = window.first_crossing - channel_.drift_gap_from;
      for (int i = 0; i < steps; i++)
        if (crossing == first + (steps > 1 ? i * span / (steps - 1) : 0))
          return channel_.drift_ps_per_gap / steps;
    }
    return 0.0;
  }

  // steps spread over the gap
  if (windows_.size() < 2) return 0.0;
  int64_t gap = windows_[1].first_crossing - windows_[0].end_crossing;
  for (size_t w = 0; w < windows_.size(); w++) {
    int64_t start = windows_[w].first_crossing - gap;
    if (crossing < start || crossing >= windows_[w].first_crossing) continue;
    for (int i = 1; i <= steps; i++)
      if (crossing == start + i * gap / (steps + 1)) return channel_.drift_ps_per_gap / steps;
  }
  return 0.0;
}

// ---------------------------------------------------------------------------
// Next bit from the front end
// ---------------------------------------------------------------------------
void HitLink::compute_next() {
  int64_t bit = bit_ + 1;
  int64_t crossing = floor_div(bit, kHitBitsPerCrossing);

  // hits ready by this bit
  std::vector<uint32_t> ready;
  while (!hits_.empty() && hits_.front().second <= bit) {
    front_end_.push(hits_.front().first, hits_.front().second);
    queued_.push_back(hits_.front().first);
    ready.push_back(hits_.front().first);
    hits_.pop_front();
  }

  // training window, with the hits that wait behind its frames
  bool window = in_window(crossing);
  if (window && !training_) {
    window_first_ = crossing;
    for (uint32_t word : queued_) held_.push_back({word, crossing});
  } else if (window) {
    for (uint32_t word : ready) held_.push_back({word, window_first_});
  }
  if (window != training_) {
    front_end_.set_training(window);
    if (!window && !channel_.follow_slips) retrain();
    training_ = window;
  }

  // phase drift inside the window only
  if (window && channel_.drift_ps_per_window != 0.0) {
    for (const Window& w : windows_) {
      int64_t first = w.first_crossing + channel_.drift_margin_crossings;
      int64_t end = w.end_crossing - channel_.drift_margin_crossings;
      if (crossing >= first && crossing < end) {
        double bits = double((end - first) * kHitBitsPerCrossing);
        next_delay_ps_ += channel_.drift_ps_per_window / bits;
      }
    }
  }

  if (bit % kHitBitsPerCrossing == 0) next_delay_ps_ += gap_step(crossing);

  // level, header corruption
  bool done = false;
  uint64_t frame = 0;
  int level = front_end_.next_bit(&done, &frame);
  while (queued_.size() > front_end_.queued()) queued_.pop_front();
  int64_t frame_index = bit / kHitFrameBits;
  if (bit % kHitFrameBits == 0 && corrupt_.count(frame_index)) {
    level ^= 1;
    header_errors_sent_++;
  }
  if (done) {
    if (bit % kHitFrameBits != kHitFrameBits - 1) framing_error_ = true;
    if (corrupt_.count(frame_index)) frame ^= uint64_t(1) << 33;
  }

  next_level_ = level;
  next_frame_done_ = done;
  next_frame_ = frame;
  next_time_ = origin_ps_ + bit * kHitBitPs + int64_t(std::llround(next_delay_ps_));
}

bool HitLink::advance(int64_t* cycle0, uint64_t* frame34) {
  bit_++;
  delay_ps_ = next_delay_ps_;
  bool done = next_frame_done_;
  uint64_t frame = next_frame_;
  int64_t edge = bit_ + sample_offset_;
  edge_ = edge;
  compute_next();
  if (!done) return false;

  frames_sent_++;
  if ((frame >> 32) == 1) hits_sent_++;
  *cycle0 = floor_div(edge, 4) + rx_.deserializer_cycles;
  *frame34 = frame;
  return true;
}

}  // namespace tb
