// Bit-exact model of the four trigger chains, the release queues and the combiner
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace dso {

constexpr int kChannels = 4;
constexpr int kSystem = 4;              // channel number of system-wide events
constexpr int kDecisionLatency = 30;    // trigger clocks
constexpr int kReleaseLatency = 256;    // samples
constexpr int kSourceForced = 4;

enum class Kind : uint8_t {
  Set = 1,
  Invalid = 2,
  Valid = 3,
  Arm = 4,
  Force = 5,
  Trigger = 6,
  Retrain = 7,
  Drop = 8,
  Sequence = 9,
};

enum class Field : uint8_t {
  Offset = 0x01,
  Gain = 0x02,
  Tap0 = 0x03,
  Tap1 = 0x04,
  Threshold = 0x05,
  Hysteresis = 0x06,
  CorrBank = 0x07,
  Period = 0x08,
  Kp = 0x09,
  Ki = 0x0A,
  Invert = 0x0B,
  LockCount = 0x0C,
  Mode = 0x0D,
  EdgePol = 0x0E,
  LevelTime = 0x0F,
  LevelPol = 0x10,
  Holdoff = 0x11,
  PatLength = 0x12,
  SeqALength = 0x13,
  SeqBLength = 0x14,
  SeqLimitKind = 0x15,
  SeqLimit = 0x16,
  PatValue = 0x20,  // + entry
  PatMask = 0x30,   // + entry
  Pre = 0x40,       // system
  Length = 0x41,    // system
  Sources = 0x42,   // system
};

enum class Mode : uint8_t {
  Off = 0,
  Pattern = 1,
  CodeErr = 2,
  DispErr = 3,
  AnyErr = 4,
  Edge = 5,
  Level = 6,
  Sequence = 7,
};

// One entry of the event list. Every entry takes effect at a block start.
struct Event {
  uint64_t index;
  uint8_t channel;
  Kind kind;
  uint8_t field;
  uint32_t value;
};

struct EdgeRecord {
  uint64_t block;
  uint8_t slot;
  uint8_t pos;
  bool rising;
  uint8_t raw;
  uint8_t corr;
  uint32_t time;  // short time
};

struct BitRecord {
  uint64_t block;
  uint8_t slot;
  bool value;
  uint32_t start;
  uint32_t stop;
};

struct SymbolRecord {
  uint64_t block;  // block of the last bit's centre
  uint16_t code;
  bool k;
  uint8_t data;
  bool code_err;
  bool disp_err;
  uint32_t start;
  uint32_t stop;
};

// A qualified event, as decided by a channel's qualifier
struct QualifiedRecord {
  uint64_t block;  // data block
  Mode mode;
  uint64_t index;
  uint8_t frac;
  bool held;       // taken into the channel's release slot
  uint32_t distance = 0;  // A to B in samples, sequence mode only
};

// An accepted trigger
struct TriggerRecord {
  uint64_t release_block;
  uint8_t source;  // 0..3, or kSourceForced
  Mode mode;
  uint64_t index;
  uint8_t frac;
  uint32_t distance = 0;
};

struct ChannelCounters {
  uint64_t edge_overflow = 0;
  uint64_t matches = 0;
  uint64_t dropped = 0;
  uint64_t code_errors = 0;
  uint64_t disp_errors = 0;
  uint64_t a_matches = 0;
};

class Channel;

class System {
 public:
  // Without the sequence option, mode 7 acts as off as in release 1.0
  explicit System(bool sequence_option = true);
  ~System();
  System(const System&) = delete;
  System& operator=(const System&) = delete;

  // Loads one entry of a correction table bank (the bank must not be selected)
  void write_table(int channel, int bank, int polarity, int raw, uint8_t value);

  // Queues an entry of the event list. It is applied when its block enters.
  void post(const Event& event);

  // One trigger clock: block `block` of every channel enters the chains.
  // Blocks must be consecutive.
  void step(uint64_t block, const uint8_t samples[kChannels][8], const bool valid[kChannels]);

  const std::vector<EdgeRecord>& edges(int channel) const;
  const std::vector<BitRecord>& bits(int channel) const;
  const std::vector<SymbolRecord>& symbols(int channel) const;
  const std::vector<QualifiedRecord>& qualified(int channel) const;
  const std::vector<TriggerRecord>& triggers() const;
  const ChannelCounters& counters(int channel) const;
  bool armed() const;

  void clear_outputs();

 private:
  struct Impl;
  Impl* impl_;
};

}  // namespace dso
