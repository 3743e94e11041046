// Channel trigger chain: filter, edge detector, recovery loop, aligner, decoder, qualifier
#include "chain.h"

#include <algorithm>

namespace dso {
namespace {

constexpr int kFineShift = kFineFracBits - 8;                 // fine time to 1/256 sample
constexpr int kPeriodDrop = kPeriodFracBits - kFineFracBits;  // PERIOD register to fine time
constexpr int64_t kBlockFine = int64_t(8) << kFineFracBits;   // U, one block in fine time

int64_t saturate(int64_t value, int bits) {
  int64_t high = (int64_t(1) << (bits - 1)) - 1;
  return std::min(high, std::max(-high - 1, value));
}

int64_t effective_tap(uint16_t gain, int16_t tap) {
  return saturate(floor_shift(int64_t(gain) * tap + (1 << 13), 14), 18);
}

}  // namespace

bool flushes_filter(uint8_t field) {
  return field == uint8_t(Field::Offset) || field == uint8_t(Field::Gain) || field == uint8_t(Field::Tap0) ||
         field == uint8_t(Field::Tap1);
}

Channel::Channel() {
  for (auto& bank : table_)
    for (auto& polarity : bank)
      for (int raw = 0; raw < 256; ++raw) polarity[raw] = uint8_t(raw);
}

void Channel::write_table(int bank, int polarity, int raw, uint8_t value) {
  table_[bank & 1][polarity & 1][raw & 255] = value;
}

// Register fields keep only their own width, as the registers do
void Channel::apply(const Event& event) {
  if (event.kind != Kind::Set) return;
  uint32_t value = event.value;
  uint8_t field = event.field;

  if (field >= uint8_t(Field::PatValue) && field < uint8_t(Field::PatValue) + 16) {
    settings_.pattern_value[field - uint8_t(Field::PatValue)] = value & 0x1FF;
    return;
  }
  if (field >= uint8_t(Field::PatMask) && field < uint8_t(Field::PatMask) + 16) {
    settings_.pattern_mask[field - uint8_t(Field::PatMask)] = value & 0x1FF;
    return;
  }

  switch (Field(field)) {
    case Field::Offset: settings_.offset = uint8_t(value); break;
    case Field::Gain: settings_.gain = uint16_t(value); break;
    case Field::Tap0: settings_.tap0 = int16_t(uint16_t(value)); break;
    case Field::Tap1: settings_.tap1 = int16_t(uint16_t(value)); break;
    case Field::Threshold: settings_.threshold = int16_t(uint16_t(value)); break;
    case Field::Hysteresis: settings_.hysteresis = uint16_t(value); break;
    case Field::CorrBank: settings_.bank = value & 1; break;
    case Field::Period:
      // A write that leaves the nominal period in fine time as it is keeps the loop's period
      if ((value >> kPeriodDrop) != (settings_.period >> kPeriodDrop)) period_ = value >> kPeriodDrop;
      settings_.period = value;
      break;
    case Field::Kp: settings_.kp = value & 15; break;
    case Field::Ki: settings_.ki = value & 31; break;
    case Field::Invert: settings_.invert = value & 1; break;
    case Field::LockCount: settings_.lock_count = value & 15; break;
    case Field::Mode:
      settings_.mode = (value & 7) <= 6 || sequence_option_ ? Mode(value & 7) : Mode::Off;
      break;
    case Field::EdgePol: settings_.edge_pol = value & 3; break;
    case Field::LevelTime: settings_.level_time = value & 0xFFFFF; break;
    case Field::LevelPol: settings_.level_pol = value & 1; break;
    case Field::Holdoff: settings_.holdoff = value & 0xFFFFFF; break;
    case Field::PatLength: settings_.pattern_length = value & 31; break;
    case Field::SeqALength: settings_.sequence_a_length = value & 15; break;
    case Field::SeqBLength: settings_.sequence_b_length = value & 15; break;
    case Field::SeqLimitKind: settings_.sequence_count_limit = value & 1; break;
    case Field::SeqLimit: settings_.sequence_limit = value & 0xFFFFFFF; break;
    default: break;
  }
}

// The events of one block form one apply. A SET of a sequence setting closes the
// window, and one of the mode or a length also clears the history when sequence mode
// holds before or after, because the RTL keeps the halves of the history apart then.
void Channel::apply_block(const std::vector<Event>& events) {
  bool sequence_before = settings_.mode == Mode::Sequence;
  bool sequence_set = false;
  bool layout_set = false;
  for (const Event& event : events) {
    apply(event);
    if (event.kind != Kind::Set) continue;
    Field field = Field(event.field);
    bool layout = field == Field::Mode || field == Field::SeqALength || field == Field::SeqBLength;
    layout_set |= layout;
    sequence_set |= layout || field == Field::SeqLimitKind || field == Field::SeqLimit;
  }

  if (sequence_set) window_open_ = false;
  if (layout_set && (sequence_before || settings_.mode == Mode::Sequence)) clear_history();
}

// Every clear of the compare history also closes the sequence window
void Channel::clear_history() {
  history_.fill(HistoryEntry{false, 0, false});
  window_open_ = false;
}

void Channel::start_run() {
  in_run_ = true;
  detector_primed_ = false;
  arm_rise_ = arm_fall_ = false;

  centre_ = 0;
  period_ = settings_.period >> kPeriodDrop;
  acquired_ = false;
  line_ = false;
  error_sums_.fill(0);
  pending_valid_ = false;
  end_prev_ = 0;
  run_prev_ = 0;
  first_bit_ = false;

  position_ = 0;
  shift_ = 0;
  bit_count_ = 0;
  locked_ = false;
  alignment_ = 0;
  candidate_ = 0;
  comma_count_ = 0;

  disparity_ = Disparity::Unknown;
  clear_history();

  level_pending_.clear();
  have_previous_ = false;
}

void Channel::process(uint64_t block, const uint8_t samples[8], bool valid, const std::vector<Event>& events,
                      bool next_valid, uint8_t next_sample, const ChannelOutputs& out,
                      std::vector<Qualified>& qualified, uint32_t& a_matches) {
  apply_block(events);
  a_matches_ = 0;
  a_matches = 0;

  if (!valid) {
    in_run_ = false;
    window_open_ = false;
    return;
  }
  bool first_block = !in_run_;
  if (first_block) start_run();

  const uint64_t base = block * 8;

  // Correction and filter
  std::array<int32_t, 10> code;
  for (int i = 0; i < 8; ++i) code[i + 1] = int32_t(samples[i]) - settings_.offset;
  code[0] = first_block ? code[1] : last_code_;
  code[9] = next_valid ? int32_t(next_sample) - settings_.offset : code[8];
  last_code_ = code[8];

  int64_t tap0 = effective_tap(settings_.gain, settings_.tap0);
  int64_t tap1 = effective_tap(settings_.gain, settings_.tap1);
  std::array<int32_t, 8> filtered;
  for (int i = 0; i < 8; ++i) {
    int64_t sum = tap0 * code[i + 1] + tap1 * (int64_t(code[i]) + code[i + 2]);
    filtered[i] = int32_t(saturate(floor_shift(sum + (1 << 9), 10), 16));
  }

  // Edge detector
  const int32_t threshold = settings_.threshold;
  const int32_t low = threshold - int32_t(settings_.hysteresis);
  const int32_t high = threshold + int32_t(settings_.hysteresis);
  std::vector<LoopEdge> loop_edges;
  std::vector<Time> edge_times;
  for (int i = 0; i < 8; ++i) {
    int32_t value = filtered[i];
    if (!detector_primed_) {
      arm_rise_ = value <= low;
      arm_fall_ = value >= high;
      detector_primed_ = true;
      last_filtered_ = value;
      continue;
    }

    int32_t previous = last_filtered_;
    bool rise = arm_rise_ && previous < threshold && value >= threshold;
    bool fall = arm_fall_ && previous >= threshold && value < threshold;
    arm_rise_ = (arm_rise_ && !rise) || value <= low;
    arm_fall_ = (arm_fall_ && !fall) || value >= high;
    last_filtered_ = value;
    if (!rise && !fall) continue;

    if (loop_edges.size() == 3) {
      ++out.counters->edge_overflow;
      continue;
    }

    int64_t numerator = rise ? value - threshold : threshold - value;
    int64_t denominator = rise ? value - previous : previous - value;
    uint8_t raw = uint8_t(std::min<int64_t>(255, 256 * numerator / denominator));
    uint8_t corr = table_[settings_.bank][rise][raw];
    uint64_t sample = base + uint64_t(i);
    Time time = time_add(time_of_sample(sample), -TimeDelta(corr));
    out.edges->push_back(EdgeRecord{block, uint8_t(loop_edges.size()), uint8_t(i), rise, raw, corr,
                                    uint32_t(time)});
    loop_edges.push_back(LoopEdge{(int64_t(256) * i - corr) * (int64_t(1) << kFineShift), rise});
    edge_times.push_back(time);
  }

  // Recovery loop and slicer
  std::vector<BitOut> bits;
  loop_block(block, loop_edges, bits);

  // Aligner, decoder and symbol modes
  std::vector<Qualified> candidates;
  for (size_t slot = 0; slot < bits.size(); ++slot) {
    const BitOut& bit = bits[slot];
    out.bits->push_back(BitRecord{block, uint8_t(slot), bit.value, uint32_t(bit.start), uint32_t(bit.end)});
    align_bit(block, bit, out, candidates);
  }

  // Edge mode
  if (settings_.mode == Mode::Edge) {
    for (size_t i = 0; i < loop_edges.size(); ++i) {
      int enable_bit = loop_edges[i].rising ? 1 : 2;
      if (settings_.edge_pol & enable_bit) candidates.push_back(Qualified{block, Mode::Edge, edge_times[i]});
    }
  }

  // Level detector, which follows edges in every mode
  for (size_t i = 0; i < loop_edges.size(); ++i) {
    Time time = edge_times[i];
    level_pending_.erase(std::remove_if(level_pending_.begin(), level_pending_.end(),
                                        [&](const LevelPending& entry) {
                                          return time_diff(entry.deadline, time) >= 0;
                                        }),
                         level_pending_.end());
    if (loop_edges[i].rising == settings_.level_pol)
      level_pending_.push_back(LevelPending{time_add(time, TimeDelta(settings_.level_time) * 256)});
  }
  Time block_end = time_of_sample(base + 7);
  while (!level_pending_.empty() && time_diff(level_pending_.front().deadline, block_end) <= 0) {
    if (settings_.mode == Mode::Level)
      candidates.push_back(Qualified{block, Mode::Level, level_pending_.front().deadline});
    level_pending_.erase(level_pending_.begin());
  }

  holdoff(candidates, qualified);
  a_matches = a_matches_;
}

void Channel::loop_block(uint64_t block, const std::vector<LoopEdge>& edges, std::vector<BitOut>& bits) {
  const int64_t period = period_;
  const int64_t half = period >> 1;
  const Time base = time_of_sample(block * 8);
  auto absolute = [&](int64_t fine) { return time_add(base, floor_shift(fine, kFineShift)); };
  int64_t error_sum = 0;

  // Acquisition
  if (!acquired_) {
    if (!edges.empty()) {
      int64_t next = 0;
      for (int j = 0; j <= 3; ++j) {
        next = edges.front().t + half + j * period - kBlockFine;
        if (next >= 0) break;
      }
      centre_ = std::max<int64_t>(0, next);
      acquired_ = true;
      first_bit_ = true;
      pending_ = edges.back();
      pending_.t -= kBlockFine;
      pending_valid_ = true;
      line_ = edges.back().rising;
    }
    error_sums_ = {0, error_sums_[0], error_sums_[1]};
    return;
  }

  // Centres and phase detector
  int centres = 0;
  while (centres < 3 && centre_ + centres * period < kBlockFine) ++centres;
  std::vector<int> owner(edges.size());
  for (size_t i = 0; i < edges.size(); ++i) {
    int k = 0;
    while (k < centres && centre_ + k * period <= edges[i].t) ++k;
    owner[i] = k;
    error_sum += edges[i].t - (centre_ + k * period - half);
  }

  // Bits
  size_t next_edge = 0;
  for (int j = 0; j < centres; ++j) {
    int64_t centre = centre_ + j * period;
    bool own = false;
    int64_t own_time = 0;
    if (j == 0 && pending_valid_) {
      own = true;
      own_time = pending_.t;
    }
    while (next_edge < edges.size() && owner[next_edge] == j) {
      own = true;
      own_time = edges[next_edge].t;
      line_ = edges[next_edge].rising;
      ++next_edge;
    }

    int run;
    int64_t end;
    if (own) {
      run = 1;
      end = own_time + period;
    } else if (run_prev_ + 1 <= 5) {
      run = run_prev_ + 1;
      end = end_prev_ + period;
    } else {
      run = 6;
      end = centre + half;
    }
    end = std::min(centre + period, std::max(centre, end));
    int64_t start = first_bit_ ? centre - half : end_prev_;
    first_bit_ = false;

    bits.push_back(BitOut{line_ != settings_.invert, absolute(start), absolute(end)});
    end_prev_ = end;
    run_prev_ = run;
  }

  // Edges after the last centre wait for the first bit of a later block
  if (centres > 0) pending_valid_ = false;
  for (; next_edge < edges.size(); ++next_edge) {
    pending_ = edges[next_edge];
    pending_valid_ = true;
    line_ = edges[next_edge].rising;
  }

  // Delayed PI update
  int64_t delayed = error_sums_[2];
  int64_t nominal = settings_.period >> kPeriodDrop;
  int64_t minimum = nominal - (nominal >> 6);
  int64_t maximum = nominal + (nominal >> 6);
  centre_ = centre_ + centres * period - kBlockFine + floor_shift(delayed, settings_.kp);
  if (centre_ < 0) centre_ = 0;
  period_ = std::min(maximum, std::max(minimum, period + floor_shift(delayed, settings_.ki)));
  error_sums_ = {error_sum, error_sums_[0], error_sums_[1]};

  // Next block start becomes the reference
  if (pending_valid_) pending_.t -= kBlockFine;
  end_prev_ -= kBlockFine;
}

void Channel::align_bit(uint64_t block, const BitOut& bit, const ChannelOutputs& out,
                        std::vector<Qualified>& candidates) {
  shift_ = uint16_t(((shift_ << 1) | unsigned(bit.value)) & 0x7FF);
  if (bit_count_ < 11) ++bit_count_;
  bit_start_[position_] = bit.start;

  if (locked_ && position_ == (alignment_ + 9) % 10)
    symbol_done(block, shift_ & 0x3FF, bit_start_[alignment_], bit.end, out, candidates);

  unsigned tail = shift_ & 0x7F;
  if (bit_count_ >= 7 && (tail == 0x1F || tail == 0x60)) {
    unsigned start = (position_ + 4) % 10;
    if (locked_ && start == alignment_) {
      comma_count_ = 0;
    } else {
      if (start == candidate_ && comma_count_ != 0) {
        ++comma_count_;
      } else {
        candidate_ = start;
        comma_count_ = 1;
      }
      if (comma_count_ >= std::max<unsigned>(1, settings_.lock_count)) {
        locked_ = true;
        alignment_ = candidate_;
        comma_count_ = 0;
        disparity_ = Disparity::Unknown;
        clear_history();
      }
    }
  }

  position_ = (position_ + 1) % 10;
}

void Channel::symbol_done(uint64_t block, uint16_t code, Time start, Time end, const ChannelOutputs& out,
                          std::vector<Qualified>& candidates) {
  Decoded decoded = decode_8b10b(code, disparity_);
  disparity_ = decoded.next;
  if (decoded.code_err) ++out.counters->code_errors;
  if (decoded.disp_err) ++out.counters->disp_errors;
  out.symbols->push_back(SymbolRecord{block, code, bool(decoded.value & 0x100), uint8_t(decoded.value),
                                      decoded.code_err, decoded.disp_err, uint32_t(start), uint32_t(end)});

  std::move_backward(history_.begin(), history_.end() - 1, history_.end());
  history_[0] = HistoryEntry{true, decoded.value, decoded.code_err};

  bool fire = false;
  switch (settings_.mode) {
    case Mode::Pattern: fire = pattern_matches(); break;
    case Mode::CodeErr: fire = decoded.code_err; break;
    case Mode::DispErr: fire = decoded.disp_err; break;
    case Mode::AnyErr: fire = decoded.code_err || decoded.disp_err; break;
    case Mode::Sequence: sequence_symbol(block, end, candidates); break;
    default: break;
  }
  if (fire) candidates.push_back(Qualified{block, settings_.mode, end});
}

bool Channel::pattern_matches() const {
  return entries_match(0, std::min(16, std::max(1, int(settings_.pattern_length))));
}

// Entry first + i against the symbol length - 1 - i places back in the history
bool Channel::entries_match(int first, int length) const {
  for (int i = 0; i < length; ++i) {
    const HistoryEntry& entry = history_[length - 1 - i];
    if (!entry.valid || entry.code_err) return false;
    if ((entry.value ^ settings_.pattern_value[first + i]) & settings_.pattern_mask[first + i]) return false;
  }
  return true;
}

// B is tested against the window as it stood, a candidate closes it, and then an A
// match opens it again at this symbol's end
void Channel::sequence_symbol(uint64_t block, Time end, std::vector<Qualified>& candidates) {
  const int a_length = std::min(8, std::max(1, int(settings_.sequence_a_length)));
  const int b_length = std::min(8, std::max(1, int(settings_.sequence_b_length)));
  const TimeDelta time_limit = TimeDelta(settings_.sequence_limit) * 256;
  const uint64_t count_limit = std::min<uint32_t>(settings_.sequence_limit, 65535);

  if (window_open_) {
    ++window_count_;
    TimeDelta elapsed = time_diff(end, window_start_);
    bool within = settings_.sequence_count_limit ? window_count_ <= count_limit : elapsed <= time_limit;
    if (within && window_count_ >= uint64_t(b_length) && entries_match(8, b_length)) {
      uint32_t distance = uint32_t(time_index(end) - time_index(window_start_));
      candidates.push_back(Qualified{block, Mode::Sequence, end, distance});
      window_open_ = false;
    } else if (settings_.sequence_count_limit ? window_count_ >= count_limit : elapsed > time_limit) {
      // No later symbol can meet the limit
      window_open_ = false;
    }
  }

  if (entries_match(0, a_length)) {
    window_open_ = true;
    window_start_ = end;
    window_count_ = 0;
    ++a_matches_;
  }
}

void Channel::holdoff(const std::vector<Qualified>& candidates, std::vector<Qualified>& qualified) {
  TimeDelta window = TimeDelta(settings_.holdoff) * 256;
  for (const Qualified& candidate : candidates) {
    if (have_previous_ && time_diff(candidate.time, previous_time_) < window) continue;
    have_previous_ = true;
    previous_time_ = candidate.time;
    qualified.push_back(candidate);
  }
}

}  // namespace dso
