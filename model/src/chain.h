// One channel's trigger chain, from raw codes to qualified events
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "code8b10b.h"
#include "dso_model.h"

namespace dso {

// Times in 1/256 sample, modulo 2^72 (64-bit index, 8-bit fraction)
__extension__ typedef unsigned __int128 Time;
__extension__ typedef __int128 TimeDelta;

constexpr Time kTimeMask = (Time(1) << 72) - 1;
constexpr uint64_t kBlockMask = (uint64_t(1) << 61) - 1;

inline Time time_of_sample(uint64_t index) { return Time(index) << 8; }

inline Time time_add(Time time, TimeDelta delta) { return (time + Time(delta)) & kTimeMask; }

inline TimeDelta time_diff(Time a, Time b) {
  Time difference = (a - b) & kTimeMask;
  if (difference >> 71) return TimeDelta(difference) - (TimeDelta(1) << 72);
  return TimeDelta(difference);
}

inline uint64_t time_index(Time time) { return uint64_t(time >> 8); }
inline uint8_t time_frac(Time time) { return uint8_t(time); }

// Block b owns the times in (8b - 1, 8b + 7]
inline uint64_t time_block(Time time) {
  return uint64_t(((time + 255) & kTimeMask) >> 11) & kBlockMask;
}

// Fine time of the recovery loop in 2^-14 sample. The PERIOD register keeps
// 2^-20 sample and the chain drops its low six bits.
constexpr int kFineFracBits = 14;
constexpr int kPeriodFracBits = 20;

inline int64_t floor_shift(int64_t value, int shift) {
  return value >= 0 ? value >> shift : ~((~value) >> shift);
}

struct ChannelSettings {
  uint8_t offset = 0;
  uint16_t gain = 0x4000;
  int16_t tap0 = 0x4000;
  int16_t tap1 = 0;
  int16_t threshold = 0;
  uint16_t hysteresis = 0;
  uint8_t bank = 0;
  uint32_t period = 0x00400000;
  uint8_t kp = 3;
  uint8_t ki = 10;
  bool invert = false;
  uint8_t lock_count = 2;
  Mode mode = Mode::Off;
  uint8_t edge_pol = 3;
  uint32_t level_time = 64;
  bool level_pol = true;
  uint32_t holdoff = 0;
  uint8_t pattern_length = 1;
  uint8_t sequence_a_length = 1;
  uint8_t sequence_b_length = 1;
  bool sequence_count_limit = false;
  uint32_t sequence_limit = 1024;
  std::array<uint16_t, 16> pattern_value;
  std::array<uint16_t, 16> pattern_mask;

  ChannelSettings() {
    pattern_value.fill(0x1BC);
    pattern_mask.fill(0x1FF);
  }
};

// True for the fields whose change flushes the filter
bool flushes_filter(uint8_t field);

// A candidate that passed the holdoff, waiting for its decision
struct Qualified {
  uint64_t block;
  Mode mode;
  Time time;
  uint32_t distance = 0;
};

struct ChannelOutputs {
  std::vector<EdgeRecord>* edges;
  std::vector<BitRecord>* bits;
  std::vector<SymbolRecord>* symbols;
  ChannelCounters* counters;
};

class Channel {
 public:
  Channel();

  // Without the option, mode 7 is taken as off
  void set_sequence_option(bool present) { sequence_option_ = present; }

  void write_table(int bank, int polarity, int raw, uint8_t value);

  // Runs data block `block` through every stage. `valid` already includes the
  // flush by a filter setting. `next_valid` and `next_sample` describe the
  // first sample of block + 1, which the filter needs to finish this block.
  // `a_matches` returns the A matches of sequence mode in this block.
  void process(uint64_t block, const uint8_t samples[8], bool valid, const std::vector<Event>& events,
               bool next_valid, uint8_t next_sample, const ChannelOutputs& out,
               std::vector<Qualified>& qualified, uint32_t& a_matches);

 private:
  struct LoopEdge {
    int64_t t;  // fine time relative to the block start
    bool rising;
  };
  struct BitOut {
    bool value;
    Time start;
    Time end;
  };
  struct HistoryEntry {
    bool valid;
    uint16_t value;
    bool code_err;
  };

  void apply(const Event& event);
  void apply_block(const std::vector<Event>& events);
  void clear_history();
  void start_run();
  void loop_block(uint64_t block, const std::vector<LoopEdge>& edges, std::vector<BitOut>& bits);
  void align_bit(uint64_t block, const BitOut& bit, const ChannelOutputs& out, std::vector<Qualified>& candidates);
  void symbol_done(uint64_t block, uint16_t code, Time start, Time end, const ChannelOutputs& out,
                   std::vector<Qualified>& candidates);
  bool pattern_matches() const;
  bool entries_match(int first, int length) const;
  void sequence_symbol(uint64_t block, Time end, std::vector<Qualified>& candidates);
  void holdoff(const std::vector<Qualified>& candidates, std::vector<Qualified>& qualified);

  bool sequence_option_ = true;
  ChannelSettings settings_;
  std::array<std::array<std::array<uint8_t, 256>, 2>, 2> table_;

  bool in_run_ = false;

  // Filter and detector
  int32_t last_code_ = 0;  // d of the previous block's last sample
  int32_t last_filtered_ = 0;
  bool detector_primed_ = false;
  bool arm_rise_ = false;
  bool arm_fall_ = false;

  // Recovery loop
  int64_t centre_ = 0;
  int64_t period_ = 0;
  bool acquired_ = false;
  bool line_ = false;
  std::array<int64_t, 3> error_sums_{};  // E(b-1), E(b-2), E(b-3)
  bool pending_valid_ = false;
  LoopEdge pending_{};
  int64_t end_prev_ = 0;
  int run_prev_ = 0;
  bool first_bit_ = false;

  // Comma alignment
  unsigned position_ = 0;
  uint16_t shift_ = 0;
  unsigned bit_count_ = 0;
  std::array<Time, 10> bit_start_{};
  bool locked_ = false;
  unsigned alignment_ = 0;
  unsigned candidate_ = 0;
  unsigned comma_count_ = 0;

  // Decoder and compare
  Disparity disparity_ = Disparity::Unknown;
  std::array<HistoryEntry, 16> history_{};

  // Sequence window: end of the last A and the symbols since
  bool window_open_ = false;
  Time window_start_ = 0;
  uint64_t window_count_ = 0;
  uint32_t a_matches_ = 0;

  // Qualifier
  struct LevelPending {
    Time deadline;
  };
  std::vector<LevelPending> level_pending_;
  bool have_previous_ = false;
  Time previous_time_ = 0;
};

}  // namespace dso
