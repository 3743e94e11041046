// Link generator: 8b/10b streams through a front-end and ADC model into sample blocks
#pragma once

#include <cstdint>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "code8b10b.h"

namespace linkgen {

constexpr int kChannels = 4;
constexpr int kBlockSamples = 8;
constexpr double kSampleRate = 500e6;

enum class FaultKind { CodeError, BitFlip, Disparity, StuckHigh, StuckLow };

struct Fault {
  uint64_t symbol;
  FaultKind kind;
  int count;  // bits to flip, or stuck symbols
};

struct ClockStop {
  uint64_t sample;  // relative to the record start
  uint64_t length;  // samples
};

// One stream token: a literal symbol, the idle set, the programmed sequence or random data
struct Token {
  enum Kind { Literal, Idle, Sequence, Random } kind;
  Symbol symbol;
  uint64_t repeat;
};

struct ChannelConfig {
  bool enabled = true;
  uint64_t seed = 1;

  // stream
  std::vector<Symbol> idle{kK28_5, 0x050};  // K28.5 D16.2
  std::vector<Symbol> sequence;
  std::vector<Token> stream;
  bool stream_repeat = true;
  bool start_rd = false;
  std::vector<Fault> faults;
  double code_error_rate = 0;

  // line timing
  double rate = 125e6;
  double ppm = 0;
  double link_start = 0.3;  // samples, first bit boundary
  double rj = 0;            // RMS, UI
  double pj = 0;            // peak, UI
  double pj_freq = 1e6;

  // front end and ADC
  double bandwidth = 200e6;
  double mid = 127.5;
  double amplitude = 200;  // peak to peak, LSB
  double gain_error = 0;
  double offset_error = 0;  // LSB
  double noise = 0;         // RMS, LSB
  double sample_jitter = 0; // RMS, samples
  std::vector<ClockStop> stops;
  uint64_t retrain = 0;  // samples held invalid after a stop

  // model settings written to the events file, field name to value
  std::map<std::string, int64_t> settings;

  double ui() const { return kSampleRate / (rate * (1 + ppm * 1e-6)); }
};

struct ModelEvent {
  uint64_t index;
  int channel;
  std::string kind;   // SET, ARM, FORCE, INVALID, VALID
  std::string field;  // SET only
  int64_t value;
};

struct CaseConfig {
  std::string name;
  uint64_t seed = 1;
  uint64_t start_block = 0;
  uint64_t blocks = 1000;
  bool arm = true;
  std::map<std::string, int64_t> system;  // system settings (pre, length, sources)
  ChannelConfig channel[kChannels];
  std::vector<ModelEvent> events;  // beyond the initial settings
};

// Reads a case file of key = value lines. Throws with the line number on an error.
CaseConfig read_case(const std::string& path);
CaseConfig parse_case(const std::string& text, const std::string& name);

struct Transition {
  double time;      // boundary time the transmitter launched, samples from the record start
  double crossing;  // mid-level crossing through the front end
  bool rising;
  uint64_t bit;     // index of the first bit after it
};

struct SymbolTruth {
  uint64_t index;
  Symbol symbol;
  uint16_t code;     // as sent
  bool rd_before;    // transmitter column
  double start;
  double end;
  const char* fault;  // nullptr when sent as encoded
};

struct ChannelTruth {
  std::vector<uint8_t> bits;
  std::vector<double> boundary;  // bits.size() + 1 boundary times
  std::vector<Transition> transitions;
  std::vector<SymbolTruth> symbols;
};

struct Block {
  uint64_t index;
  uint8_t valid;
  uint8_t samples[kChannels][kBlockSamples];
};

class Generator {
 public:
  explicit Generator(const CaseConfig& config);

  const CaseConfig& config() const { return config_; }
  const std::vector<Block>& blocks() const { return blocks_; }
  const ChannelTruth& truth(int channel) const { return truth_[channel]; }

  // Initial settings, then the case's own events, sorted by index
  std::vector<ModelEvent> model_events() const;

  // Front-end output at time t (record samples), -1 to +1 around the mid level
  double analog(int channel, double time) const;

  void write_blocks(const std::string& path) const;
  void write_truth(const std::string& path) const;
  void write_events(const std::string& path) const;

 private:
  void build_stream(int channel);
  void build_timing(int channel);
  void find_crossings(int channel);
  void sample(int channel);

  CaseConfig config_;
  std::vector<Block> blocks_;
  ChannelTruth truth_[kChannels];
  double sigma_[kChannels] = {};
};

// Nominal period in 2^-20 sample for a bit rate
uint32_t nominal_period(double rate);

// Absolute time from the record base and a record-relative time, as text with 6 decimals
std::string format_time(uint64_t base, double time);

// Number of a setting in the event list, -1 if unknown
int field_id(const std::string& name);

}  // namespace linkgen
