#include "link.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <tuple>
#include <stdexcept>

namespace linkgen {
namespace {

// Random source
//
// The Gaussian draws are our own Box-Muller on mt19937_64, because the standard
// distributions differ between library versions and every case must repeat.
class Random {
 public:
  Random(uint64_t seed, int channel, int purpose) {
    uint64_t state = seed * 0x9E3779B97F4A7C15ull + channel * 0xBF58476D1CE4E5B9ull +
                     purpose * 0x94D049BB133111EBull + 1;
    for (int i = 0; i < 3; i++) state = mix(state);
    engine_.seed(state);
  }
  double uniform() { return (engine_() >> 11) * 0x1.0p-53; }
  uint64_t below(uint64_t limit) { return engine_() % limit; }
  double gauss() {
    if (spare_valid_) {
      spare_valid_ = false;
      return spare_;
    }
    double u = 0;
    while (u <= 0) u = uniform();
    double v = uniform();
    double radius = std::sqrt(-2 * std::log(u));
    spare_ = radius * std::sin(2 * M_PI * v);
    spare_valid_ = true;
    return radius * std::cos(2 * M_PI * v);
  }

 private:
  static uint64_t mix(uint64_t z) {
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }
  std::mt19937_64 engine_;
  double spare_ = 0;
  bool spare_valid_ = false;
};

enum Purpose { kData = 1, kJitter, kNoise, kFaults, kSampling };

const char* const kFieldNames[] = {
    "offset", "gain", "tap0", "tap1", "threshold", "hysteresis", "corr_bank", "period", "kp",
    "ki", "invert", "lock_count", "mode", "edge_pol", "level_time", "level_pol", "holdoff",
    "pat_length", "seq_a_length", "seq_b_length", "seq_limit_kind", "seq_limit"};

const char* const kModeNames[] = {"off", "pattern", "code_err", "disp_err", "any_err", "edge", "level", "sequence"};

std::string trim(const std::string& text) {
  size_t first = text.find_first_not_of(" \t\r");
  if (first == std::string::npos) return "";
  size_t last = text.find_last_not_of(" \t\r");
  return text.substr(first, last - first + 1);
}

std::vector<std::string> words(const std::string& text) {
  std::istringstream stream(text);
  std::vector<std::string> result;
  std::string word;
  while (stream >> word) result.push_back(word);
  return result;
}

double to_double(const std::string& text) {
  size_t used = 0;
  double value = std::stod(text, &used);
  if (used != text.size()) throw std::invalid_argument("bad number: " + text);
  return value;
}

int64_t to_integer(const std::string& text) {
  size_t used = 0;
  long long value = std::stoll(text, &used, 0);
  if (used != text.size()) throw std::invalid_argument("bad integer: " + text);
  return value;
}

bool to_bool(const std::string& text) {
  if (text == "yes" || text == "1" || text == "true") return true;
  if (text == "no" || text == "0" || text == "false") return false;
  throw std::invalid_argument("expected yes or no: " + text);
}

std::vector<Symbol> to_symbols(const std::string& text) {
  std::vector<Symbol> result;
  for (const std::string& word : words(text)) result.push_back(parse_symbol(word));
  return result;
}

int64_t setting_value(const std::string& field, const std::string& text) {
  if (field == "mode")
    for (int i = 0; i < 8; i++)
      if (text == kModeNames[i]) return i;
  if ((field.rfind("pat_value", 0) == 0) && (text[0] == 'K' || text[0] == 'D'))
    return parse_symbol(text);
  return to_integer(text);
}

std::vector<Token> to_tokens(const std::string& text) {
  std::vector<Token> result;
  for (const std::string& word : words(text)) {
    Token token{Token::Literal, 0, 1};
    std::string head = word;
    size_t star = word.find('*');
    if (star != std::string::npos) {
      head = word.substr(0, star);
      token.repeat = static_cast<uint64_t>(to_integer(word.substr(star + 1)));
    }
    if (head == "idle")
      token.kind = Token::Idle;
    else if (head == "seq")
      token.kind = Token::Sequence;
    else if (head == "random")
      token.kind = Token::Random;
    else
      token.symbol = parse_symbol(head);
    result.push_back(token);
  }
  return result;
}

std::vector<Fault> to_faults(const std::string& text) {
  std::vector<Fault> result;
  for (const std::string& word : words(text)) {
    std::istringstream fields(word);
    std::string index, kind, count;
    std::getline(fields, index, ':');
    std::getline(fields, kind, ':');
    std::getline(fields, count, ':');
    Fault fault{static_cast<uint64_t>(to_integer(index)), FaultKind::CodeError, 1};
    if (kind == "code")
      fault.kind = FaultKind::CodeError;
    else if (kind == "flip")
      fault.kind = FaultKind::BitFlip;
    else if (kind == "disparity")
      fault.kind = FaultKind::Disparity;
    else if (kind == "high")
      fault.kind = FaultKind::StuckHigh;
    else if (kind == "low")
      fault.kind = FaultKind::StuckLow;
    else
      throw std::invalid_argument("bad fault kind: " + word);
    if (!count.empty()) fault.count = static_cast<int>(to_integer(count));
    result.push_back(fault);
  }
  return result;
}

void apply_channel_key(ChannelConfig& channel, const std::string& key, const std::string& value) {
  if (key == "enabled") channel.enabled = to_bool(value);
  else if (key == "seed") channel.seed = static_cast<uint64_t>(to_integer(value));
  else if (key == "idle") channel.idle = to_symbols(value);
  else if (key == "sequence") channel.sequence = to_symbols(value);
  else if (key == "stream") channel.stream = to_tokens(value);
  else if (key == "repeat") channel.stream_repeat = to_bool(value);
  else if (key == "rd") {
    if (value != "-" && value != "+") throw std::invalid_argument("rd is - or +");
    channel.start_rd = value == "+";
  }
  else if (key == "faults") {
    std::vector<Fault> more = to_faults(value);
    channel.faults.insert(channel.faults.end(), more.begin(), more.end());
  }
  else if (key == "code_error_rate") channel.code_error_rate = to_double(value);
  else if (key == "rate") channel.rate = to_double(value);
  else if (key == "ppm") channel.ppm = to_double(value);
  else if (key == "link_start") channel.link_start = to_double(value);
  else if (key == "rj") channel.rj = to_double(value);
  else if (key == "pj") channel.pj = to_double(value);
  else if (key == "pj_freq") channel.pj_freq = to_double(value);
  else if (key == "bandwidth") channel.bandwidth = to_double(value);
  else if (key == "mid") channel.mid = to_double(value);
  else if (key == "amplitude") channel.amplitude = to_double(value);
  else if (key == "gain_error") channel.gain_error = to_double(value);
  else if (key == "offset_error") channel.offset_error = to_double(value);
  else if (key == "noise") channel.noise = to_double(value);
  else if (key == "sample_jitter") channel.sample_jitter = to_double(value);
  else if (key == "retrain") channel.retrain = static_cast<uint64_t>(to_integer(value));
  else if (key == "stop") {
    for (const std::string& word : words(value)) {
      size_t colon = word.find(':');
      if (colon == std::string::npos) throw std::invalid_argument("stop is sample:length");
      channel.stops.push_back({static_cast<uint64_t>(to_integer(word.substr(0, colon))),
                               static_cast<uint64_t>(to_integer(word.substr(colon + 1)))});
    }
  }
  else if (key == "pattern") {
    std::vector<Symbol> pattern = to_symbols(value);
    if (pattern.empty() || pattern.size() > 16) throw std::invalid_argument("pattern holds 1 to 16 symbols");
    channel.settings["pat_length"] = static_cast<int64_t>(pattern.size());
    for (size_t i = 0; i < pattern.size(); i++) {
      channel.settings["pat_value" + std::to_string(i)] = pattern[i];
      channel.settings["pat_mask" + std::to_string(i)] = 0x1FF;
    }
  }
  else if (key == "pattern_a" || key == "pattern_b") {
    // Sequence mode: A in entries 0 to 7, B in entries 8 to 15
    std::vector<Symbol> pattern = to_symbols(value);
    if (pattern.empty() || pattern.size() > 8) throw std::invalid_argument(key + " holds 1 to 8 symbols");
    bool upper = key == "pattern_b";
    channel.settings[upper ? "seq_b_length" : "seq_a_length"] = static_cast<int64_t>(pattern.size());
    for (size_t i = 0; i < pattern.size(); i++) {
      size_t entry = i + (upper ? 8 : 0);
      channel.settings["pat_value" + std::to_string(entry)] = pattern[i];
      channel.settings["pat_mask" + std::to_string(entry)] = 0x1FF;
    }
  }
  else if (key.rfind("set.", 0) == 0) {
    std::string field = key.substr(4);
    if (field_id(field) < 0) throw std::invalid_argument("unknown setting: " + field);
    channel.settings[field] = setting_value(field, value);
  }
  else throw std::invalid_argument("unknown key: " + key);
}

double normal_cdf(double x) { return 0.5 * std::erfc(-x * M_SQRT1_2); }

}  // namespace

int field_id(const std::string& name) {
  for (int i = 0; i < 22; i++)
    if (name == kFieldNames[i]) return i + 1;
  for (int i = 0; i < 16; i++) {
    if (name == "pat_value" + std::to_string(i)) return 0x20 + i;
    if (name == "pat_mask" + std::to_string(i)) return 0x30 + i;
  }
  if (name == "pre") return 0x40;
  if (name == "length") return 0x41;
  if (name == "sources") return 0x42;
  return -1;
}

uint32_t nominal_period(double rate) {
  return static_cast<uint32_t>(std::llround(kSampleRate / rate * 1048576.0));
}

std::string format_time(uint64_t base, double time) {
  double whole = std::floor(time);
  long long micro = std::llround((time - whole) * 1e6);
  __int128 total = static_cast<__int128>(base) + static_cast<long long>(whole);
  if (micro == 1000000) {
    micro = 0;
    total += 1;
  }
  std::string sign;
  if (total < 0) {
    // negative times print as -(|whole| - fraction)
    __int128 magnitude = -total;
    if (micro) {
      magnitude -= 1;
      micro = 1000000 - micro;
    }
    total = magnitude;
    sign = "-";
  }
  std::string digits;
  do {
    digits.insert(digits.begin(), static_cast<char>('0' + static_cast<int>(total % 10)));
    total /= 10;
  } while (total > 0);
  char fraction[16];
  std::snprintf(fraction, sizeof fraction, ".%06lld", micro);
  return sign + digits + fraction;
}

CaseConfig parse_case(const std::string& text, const std::string& name) {
  CaseConfig config;
  config.name = name;
  std::vector<std::pair<std::string, std::string>> common;
  std::vector<std::tuple<int, std::string, std::string>> own;
  bool seeded[kChannels] = {};

  std::istringstream input(text);
  std::string line;
  int number = 0;
  while (std::getline(input, line)) {
    number++;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.erase(hash);
    line = trim(line);
    if (line.empty()) continue;
    try {
      size_t equals = line.find('=');
      if (equals == std::string::npos) throw std::invalid_argument("expected key = value");
      std::string key = trim(line.substr(0, equals));
      std::string value = trim(line.substr(equals + 1));

      if (key == "seed") config.seed = static_cast<uint64_t>(to_integer(value));
      else if (key == "start_block") config.start_block = std::stoull(value, nullptr, 0);
      else if (key == "blocks") config.blocks = static_cast<uint64_t>(to_integer(value));
      else if (key == "arm") config.arm = to_bool(value);
      else if (key.rfind("sys.", 0) == 0) {
        std::string field = key.substr(4);
        if (field != "pre" && field != "length" && field != "sources")
          throw std::invalid_argument("unknown system setting: " + field);
        config.system[field] = to_integer(value);
      }
      else if (key == "event") {
        // event = <block> <channel> SET <field> <value>, or <block> <channel> ARM|FORCE
        std::vector<std::string> parts = words(value);
        if (parts.size() < 3) throw std::invalid_argument("event needs block, channel and kind");
        ModelEvent event{std::stoull(parts[0], nullptr, 0) * kBlockSamples,
                         static_cast<int>(to_integer(parts[1])), parts[2], "", 0};
        if (event.channel < 0 || event.channel > kChannels) throw std::invalid_argument("bad channel");
        if (event.kind == "SET") {
          if (parts.size() != 5 || field_id(parts[3]) < 0) throw std::invalid_argument("bad SET event");
          event.field = parts[3];
          event.value = setting_value(event.field, parts[4]);
        } else if (event.kind != "ARM" && event.kind != "FORCE") {
          // INVALID and VALID come from the clock stops
          throw std::invalid_argument("bad event kind: " + event.kind);
        }
        config.events.push_back(event);
      }
      else if (key.size() > 3 && key[0] == 'c' && key[1] == 'h' && key[2] >= '0' && key[2] <= '3' && key[3] == '.') {
        int channel = key[2] - '0';
        own.emplace_back(channel, key.substr(4), value);
        if (key.substr(4) == "seed") seeded[channel] = true;
      }
      else common.emplace_back(key, value);
    } catch (const std::exception& error) {
      throw std::runtime_error(name + ":" + std::to_string(number) + ": " + error.what());
    }
  }

  // Keys without a channel prefix apply to every channel, and prefixed keys override them
  for (int channel = 0; channel < kChannels; channel++) {
    for (auto& [key, value] : common) {
      try {
        apply_channel_key(config.channel[channel], key, value);
      } catch (const std::exception& error) {
        throw std::runtime_error(name + ": " + key + ": " + error.what());
      }
    }
  }
  for (auto& [channel, key, value] : own) {
    try {
      apply_channel_key(config.channel[channel], key, value);
    } catch (const std::exception& error) {
      throw std::runtime_error(name + ": ch" + std::to_string(channel) + "." + key + ": " + error.what());
    }
  }
  for (int channel = 0; channel < kChannels; channel++)
    if (!seeded[channel]) config.channel[channel].seed = config.seed;

  for (int channel = 0; channel < kChannels; channel++) {
    const ChannelConfig& settings = config.channel[channel];
    if (settings.rate < 1e6 * 0.999 || settings.rate > 125e6 * 1.001)
      throw std::runtime_error(name + ": rate must be 1 to 125 Mb/s");
    if (settings.stream.empty() && settings.idle.empty())
      throw std::runtime_error(name + ": empty stream");
  }
  return config;
}

CaseConfig read_case(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot read " + path);
  std::stringstream text;
  text << file.rdbuf();
  return parse_case(text.str(), path);
}

Generator::Generator(const CaseConfig& config) : config_(config) {
  blocks_.resize(config_.blocks);
  for (uint64_t b = 0; b < config_.blocks; b++) {
    blocks_[b].index = config_.start_block + b;
    blocks_[b].valid = 0;
    std::fill(&blocks_[b].samples[0][0], &blocks_[b].samples[0][0] + kChannels * kBlockSamples, 0);
  }
  for (int channel = 0; channel < kChannels; channel++) {
    if (!config_.channel[channel].enabled) continue;
    // sigma of a Gaussian response with its -3 dB point at the bandwidth, in samples
    double bandwidth = config_.channel[channel].bandwidth;
    sigma_[channel] = bandwidth > 0 ? std::sqrt(std::log(2.0)) / (2 * M_PI * bandwidth) * kSampleRate : 0;
    build_stream(channel);
    build_timing(channel);
    find_crossings(channel);
    sample(channel);
  }
}

void Generator::build_stream(int channel) {
  const ChannelConfig& settings = config_.channel[channel];
  ChannelTruth& truth = truth_[channel];
  Random data(settings.seed, channel, kData);
  Random faults(settings.seed, channel, kFaults);

  double duration = static_cast<double>(config_.blocks * kBlockSamples);
  double span = duration - std::min(settings.link_start, 0.0) + 4 * settings.ui();
  uint64_t symbols = static_cast<uint64_t>(std::ceil(span / settings.ui() * 1.01 / 10)) + 4;

  // Symbol values
  std::vector<Symbol> values;
  std::vector<Token> stream = settings.stream;
  if (stream.empty()) stream.push_back({Token::Idle, 0, 1});
  bool repeat = settings.stream_repeat;
  while (values.size() < symbols) {
    for (const Token& token : stream) {
      for (uint64_t r = 0; r < token.repeat && values.size() < symbols; r++) {
        switch (token.kind) {
          case Token::Literal: values.push_back(token.symbol); break;
          case Token::Idle: values.insert(values.end(), settings.idle.begin(), settings.idle.end()); break;
          case Token::Sequence: values.insert(values.end(), settings.sequence.begin(), settings.sequence.end()); break;
          case Token::Random: values.push_back(static_cast<Symbol>(data.below(256))); break;
        }
      }
    }
    if (!repeat) {
      stream.assign(1, Token{Token::Idle, 0, 1});
      repeat = true;
    }
  }
  values.resize(symbols);

  // Faults by symbol
  std::map<uint64_t, Fault> planned;
  for (const Fault& fault : settings.faults) planned[fault.symbol] = fault;
  if (settings.code_error_rate > 0)
    for (uint64_t i = 0; i < symbols; i++)
      if (!planned.count(i) && faults.uniform() < settings.code_error_rate)
        planned[i] = Fault{i, FaultKind::CodeError, 1};

  // Encode
  bool rd = settings.start_rd;
  int stuck_left = 0;
  int stuck_level = 0;
  bool disparity_pending = false;
  for (uint64_t i = 0; i < symbols; i++) {
    Symbol value = values[i];
    SymbolTruth symbol{i, value, 0, rd, 0, 0, nullptr};
    Encoded sent = encode(value, rd);
    symbol.code = sent.code;

    auto found = planned.find(i);
    bool disparity = disparity_pending || (found != planned.end() && found->second.kind == FaultKind::Disparity);
    if (found != planned.end()) {
      const Fault& fault = found->second;
      if (fault.kind == FaultKind::CodeError) {
        // An invalid word of the same weight keeps the receiver's disparity in step,
        // and one without a comma or a run over five keeps the aligner quiet.
        std::vector<uint16_t> candidates;
        for (uint16_t code = 0; code < 1024; code++) {
          Decoded decoded;
          if (ones(code) != ones(sent.code) || decode(code, decoded)) continue;
          int run = 1, longest = 1;
          bool comma = false;
          for (int bit = 8; bit >= 0; bit--) {
            run = ((code >> bit) & 1) == ((code >> (bit + 1)) & 1) ? run + 1 : 1;
            longest = std::max(longest, run);
          }
          for (int shift = 0; shift <= 3; shift++) {
            unsigned group = (code >> shift) & 0x7F;
            comma |= group == 0x1F || group == 0x60;
          }
          if (longest <= 4 && !comma) candidates.push_back(code);
        }
        symbol.code = candidates[faults.below(candidates.size())];
        symbol.fault = "code";
      } else if (fault.kind == FaultKind::BitFlip) {
        uint16_t mask = 0;
        for (int n = 0; n < std::min(fault.count, 10);) {
          uint16_t bit = static_cast<uint16_t>(1u << faults.below(10));
          if (mask & bit) continue;
          mask |= bit;
          n++;
        }
        symbol.code = sent.code ^ mask;
        symbol.fault = "flip";
      } else if (fault.kind == FaultKind::StuckHigh || fault.kind == FaultKind::StuckLow) {
        stuck_left = fault.count;
        stuck_level = fault.kind == FaultKind::StuckHigh;
      }
    }

    if (disparity) {
      // Only a symbol whose two columns differ can be sent in the wrong one, so the
      // error moves on to the next such symbol. The transmitter then carries on from
      // the wrong column, which leaves exactly one disparity error on the line.
      Encoded wrong = encode(value, !rd);
      if (wrong.code != sent.code && !symbol.fault) {
        symbol.code = wrong.code;
        symbol.rd_before = !rd;
        symbol.fault = "disparity";
        sent = wrong;
        disparity_pending = false;
      } else {
        disparity_pending = true;
      }
    }

    if (stuck_left > 0) {
      symbol.code = stuck_level ? 0x3FF : 0;
      symbol.fault = stuck_level ? "stuck-high" : "stuck-low";
      stuck_left--;
    }

    rd = sent.rd_after;
    for (int bit = 9; bit >= 0; bit--) truth.bits.push_back((symbol.code >> bit) & 1);
    truth.symbols.push_back(symbol);
  }
}

void Generator::build_timing(int channel) {
  const ChannelConfig& settings = config_.channel[channel];
  ChannelTruth& truth = truth_[channel];
  Random jitter(settings.seed, channel, kJitter);
  double ui = settings.ui();
  double phase = 2 * M_PI * jitter.uniform();

  size_t count = truth.bits.size() + 1;
  truth.boundary.resize(count);
  for (size_t k = 0; k < count; k++) {
    double ideal = settings.link_start + k * ui;
    double offset = 0;
    if (settings.rj > 0) offset += settings.rj * ui * jitter.gauss();
    if (settings.pj > 0) offset += settings.pj * ui * std::sin(2 * M_PI * settings.pj_freq * ideal / kSampleRate + phase);
    double time = ideal + offset;
    // keep boundaries in order under heavy jitter
    if (k > 0) time = std::max(time, truth.boundary[k - 1] + 0.05 * ui);
    truth.boundary[k] = time;
  }

  for (size_t k = 1; k < truth.bits.size(); k++)
    if (truth.bits[k] != truth.bits[k - 1])
      truth.transitions.push_back({truth.boundary[k], truth.boundary[k], truth.bits[k] == 1, k});

  for (SymbolTruth& symbol : truth.symbols) {
    symbol.start = truth.boundary[symbol.index * 10];
    symbol.end = truth.boundary[symbol.index * 10 + 10];
  }
}

double Generator::analog(int channel, double time) const {
  const ChannelTruth& truth = truth_[channel];
  const std::vector<Transition>& edges = truth.transitions;
  double sigma = sigma_[channel];
  double window = 8 * sigma;

  // line level before the window
  auto first = std::upper_bound(edges.begin(), edges.end(), time - window,
                                [](double t, const Transition& edge) { return t < edge.time; });
  double level;
  if (first == edges.begin())
    level = truth.bits.empty() || truth.bits[0] ? 1.0 : -1.0;
  else
    level = std::prev(first)->rising ? 1.0 : -1.0;
  if (sigma <= 0) {
    for (auto edge = first; edge != edges.end() && edge->time <= time; ++edge) level = edge->rising ? 1.0 : -1.0;
    return level;
  }

  for (auto edge = first; edge != edges.end() && edge->time < time + window; ++edge) {
    double step = edge->rising ? 2.0 : -2.0;
    level += step * normal_cdf((time - edge->time) / sigma);
  }
  return level;
}

void Generator::find_crossings(int channel) {
  ChannelTruth& truth = truth_[channel];
  std::vector<Transition>& edges = truth.transitions;
  for (size_t j = 0; j < edges.size(); j++) {
    double low = j > 0 ? 0.5 * (edges[j - 1].time + edges[j].time) : edges[j].time - 2;
    double high = j + 1 < edges.size() ? 0.5 * (edges[j].time + edges[j + 1].time) : edges[j].time + 2;
    double sign = edges[j].rising ? 1.0 : -1.0;
    if (sign * analog(channel, low) > 0 || sign * analog(channel, high) < 0) {
      edges[j].crossing = edges[j].time;  // a runt pulse, no clean crossing
      continue;
    }
    for (int iteration = 0; iteration < 60; iteration++) {
      double middle = 0.5 * (low + high);
      if (sign * analog(channel, middle) < 0)
        low = middle;
      else
        high = middle;
    }
    edges[j].crossing = 0.5 * (low + high);
  }
}

void Generator::sample(int channel) {
  const ChannelConfig& settings = config_.channel[channel];
  Random noise(settings.seed, channel, kNoise);
  Random clock(settings.seed, channel, kSampling);

  // Blocks that overlap a stop, or the retrain after it, are invalid
  std::vector<bool> invalid(config_.blocks, false);
  for (const ClockStop& stop : settings.stops) {
    uint64_t first = stop.sample / kBlockSamples;
    uint64_t end = stop.sample + stop.length + settings.retrain;
    uint64_t last = (end + kBlockSamples - 1) / kBlockSamples;
    for (uint64_t b = first; b < last && b < config_.blocks; b++) invalid[b] = true;
  }

  double scale = (1 + settings.gain_error) * settings.amplitude / 2;
  double centre = settings.mid + settings.offset_error;
  for (uint64_t b = 0; b < config_.blocks; b++) {
    if (invalid[b]) continue;
    blocks_[b].valid |= 1u << channel;
    for (int i = 0; i < kBlockSamples; i++) {
      double time = static_cast<double>(b * kBlockSamples + i);
      if (settings.sample_jitter > 0) time += settings.sample_jitter * clock.gauss();
      double level = centre + scale * analog(channel, time);
      if (settings.noise > 0) level += settings.noise * noise.gauss();
      double code = std::floor(level + 0.5);
      blocks_[b].samples[channel][i] = static_cast<uint8_t>(std::min(255.0, std::max(0.0, code)));
    }
  }
}

std::vector<ModelEvent> Generator::model_events() const {
  std::vector<ModelEvent> events;
  uint64_t base = config_.start_block * kBlockSamples;
  for (int channel = 0; channel < kChannels; channel++) {
    const ChannelConfig& settings = config_.channel[channel];
    if (!settings.enabled) continue;
    std::map<std::string, int64_t> initial;
    initial["period"] = nominal_period(settings.rate);
    initial["threshold"] = std::llround(16 * settings.mid);
    for (auto& [field, value] : settings.settings) initial[field] = value;
    for (auto& [field, value] : initial) events.push_back({base, channel, "SET", field, value});
  }
  for (auto& [field, value] : config_.system) events.push_back({base, kChannels, "SET", field, value});

  // The capture side reports every change of a channel's valid flag
  for (int channel = 0; channel < kChannels; channel++) {
    bool valid = true;
    for (const Block& block : blocks_) {
      bool now = (block.valid >> channel) & 1;
      if (now != valid) events.push_back({block.index * kBlockSamples, channel, now ? "VALID" : "INVALID", "", 0});
      valid = now;
    }
  }
  for (const ModelEvent& event : config_.events) {
    ModelEvent shifted = event;
    shifted.index += base;
    events.push_back(shifted);
  }
  if (config_.arm) events.push_back({base, kChannels, "ARM", "", 0});
  std::stable_sort(events.begin(), events.end(),
                   [](const ModelEvent& a, const ModelEvent& b) { return a.index < b.index; });
  return events;
}

void Generator::write_blocks(const std::string& path) const {
  std::ofstream file(path, std::ios::binary);
  if (!file) throw std::runtime_error("cannot write " + path);
  for (const Block& block : blocks_) {
    uint8_t record[48] = {};
    for (int i = 0; i < 8; i++) record[i] = static_cast<uint8_t>(block.index >> (8 * i));
    record[8] = block.valid;
    for (int channel = 0; channel < kChannels; channel++)
      for (int i = 0; i < kBlockSamples; i++) record[16 + channel * 8 + i] = block.samples[channel][i];
    file.write(reinterpret_cast<const char*>(record), sizeof record);
  }
  if (!file) throw std::runtime_error("write failed: " + path);
}

void Generator::write_truth(const std::string& path) const {
  std::ofstream file(path);
  if (!file) throw std::runtime_error("cannot write " + path);
  uint64_t base = config_.start_block * kBlockSamples;
  file << "# made by linkgen from " << config_.name << "\n";
  file << "# E channel crossing polarity launch bit\n";
  file << "# S channel symbol name code rd start end fault\n";
  for (int channel = 0; channel < kChannels; channel++) {
    const ChannelConfig& settings = config_.channel[channel];
    if (!settings.enabled) continue;
    char line[160];
    std::snprintf(line, sizeof line, "C %d rate %.6f ppm %.3f ui %.9f\n", channel, settings.rate, settings.ppm, settings.ui());
    file << line;
    for (const Transition& edge : truth_[channel].transitions) {
      file << "E " << channel << ' ' << format_time(base, edge.crossing) << ' ' << (edge.rising ? 'R' : 'F')
           << ' ' << format_time(base, edge.time) << ' ' << edge.bit << '\n';
    }
    for (const SymbolTruth& symbol : truth_[channel].symbols) {
      std::snprintf(line, sizeof line, "%03X", symbol.code);
      file << "S " << channel << ' ' << symbol.index << ' ' << symbol_name(symbol.symbol) << ' ' << line << ' '
           << (symbol.rd_before ? '+' : '-') << ' ' << format_time(base, symbol.start) << ' '
           << format_time(base, symbol.end) << ' ' << (symbol.fault ? symbol.fault : "ok") << '\n';
    }
  }
  if (!file) throw std::runtime_error("write failed: " + path);
}

void Generator::write_events(const std::string& path) const {
  std::ofstream file(path);
  if (!file) throw std::runtime_error("cannot write " + path);
  file << "# made by linkgen from " << config_.name << "\n";
  for (const ModelEvent& event : model_events()) {
    char line[120];
    int field = event.kind == "SET" ? field_id(event.field) : 0;
    std::snprintf(line, sizeof line, "%llu %d %s 0x%02X %u\n", static_cast<unsigned long long>(event.index),
                  event.channel, event.kind.c_str(), field, static_cast<uint32_t>(event.value));
    file << line;
  }
  if (!file) throw std::runtime_error("write failed: " + path);
}

}  // namespace linkgen
