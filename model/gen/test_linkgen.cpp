// Self-checks of the link generator, run on the code tables and on every case file given
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <exception>
#include <string>

#include "link.h"

using namespace linkgen;

namespace {

int failures = 0;

void report(bool pass, const std::string& name, const std::string& detail) {
  std::printf("%s %s: %s\n", pass ? "PASS" : "FAIL", name.c_str(), detail.c_str());
  if (!pass) failures++;
}

std::string bits_text(uint16_t code) {
  std::string text;
  for (int bit = 9; bit >= 0; bit--) {
    text += static_cast<char>('0' + ((code >> bit) & 1));
    if (bit == 4) text += ' ';
  }
  return text;
}

// Code words as printed in IEEE 802.3 clause 36, abcdei fghj
void check_known_codes() {
  struct Known {
    const char* name;
    bool rd;
    const char* code;
  };
  const Known known[] = {
      {"K28.5", false, "001111 1010"}, {"K28.5", true, "110000 0101"}, {"D16.2", false, "011011 0101"},
      {"D16.2", true, "100100 0101"}, {"D21.5", false, "101010 1010"}, {"D10.2", true, "010101 0101"},
      {"K28.1", false, "001111 1001"}, {"K28.7", true, "110000 0111"}, {"K23.7", false, "111010 1000"},
      {"D17.7", false, "100011 0111"}, {"D11.7", true, "110100 1000"}, {"D7.0", true, "000111 0100"},
      {"D0.0", false, "100111 0100"}, {"D31.3", true, "010100 1100"}, {"K30.7", true, "100001 0111"},
  };
  int wrong = 0;
  for (const Known& entry : known) {
    std::string got = bits_text(encode(parse_symbol(entry.name), entry.rd).code);
    if (got != entry.code) {
      std::printf("  %s RD%c: %s, expected %s\n", entry.name, entry.rd ? '+' : '-', got.c_str(), entry.code);
      wrong++;
    }
  }
  report(wrong == 0, "code words", std::to_string(sizeof known / sizeof known[0]) + " tabulated words");
}

// Disparity, run length and comma position over every pair of symbols
void check_code_properties() {
  int wrong = 0;
  for (int first = 0; first < 512; first++) {
    if (!is_valid_symbol(first)) continue;
    for (int rd = 0; rd < 2; rd++) {
      Encoded a = encode(first, rd);
      int disparity = 2 * ones(a.code) - 10;
      if (disparity != 0 && disparity != (rd ? -2 : 2)) wrong++;
      if ((disparity != 0) != (a.rd_after != static_cast<bool>(rd))) wrong++;
      Decoded decoded;
      if (!decode(a.code, decoded) || decoded.symbol != first || !(rd ? decoded.in_plus : decoded.in_minus)) wrong++;

      for (int second = 0; second < 512; second++) {
        if (!is_valid_symbol(second)) continue;
        uint32_t pair = (static_cast<uint32_t>(a.code) << 10) | encode(second, a.rd_after).code;
        int run = 1;
        for (int bit = 18; bit >= 0; bit--) {
          run = ((pair >> bit) & 1) == ((pair >> (bit + 1)) & 1) ? run + 1 : 1;
          if (run > 5) wrong++;
        }
        bool comma_symbol = first == 0x13C || first == 0x1BC || first == 0x1FC;
        for (int start = 1; start < 10; start++) {
          uint32_t group = (pair >> (20 - start - 7)) & 0x7F;
          if ((group == 0x1F || group == 0x60) && !comma_symbol) wrong++;
        }
      }
    }
  }
  report(wrong == 0, "code properties", std::to_string(wrong) + " violations in 268 symbols x 2 columns");
}

void check_bad_case() {
  const char* bad[] = {"rate = 200e6\n", "colour = red\n", "faults = 4:melt\n", "ch0.stream = idle*x\n",
                       "pattern = K28.4 D99.1\n", "event = 10 0 SET nothing 3\n", "stop = 100\n"};
  int accepted = 0;
  for (const char* text : bad) {
    try {
      parse_case(text, "bad");
      std::printf("  accepted: %s", text);
      accepted++;
    } catch (const std::exception&) {
    }
  }
  report(accepted == 0, "bad case files", std::to_string(sizeof bad / sizeof bad[0]) + " refused");
}

// Every sent word against the encoder, the transmitter's running disparity and the fault mark
int check_symbols(const ChannelConfig& settings, const ChannelTruth& truth) {
  int wrong = 0;
  bool rd = settings.start_rd;
  for (const SymbolTruth& symbol : truth.symbols) {
    Encoded expected = encode(symbol.symbol, rd);
    std::string fault = symbol.fault ? symbol.fault : "ok";
    Decoded decoded;
    bool valid = decode(symbol.code, decoded);
    if (fault == "ok") {
      wrong += symbol.code != expected.code || !valid || decoded.symbol != symbol.symbol;
    } else if (fault == "disparity") {
      Encoded other = encode(symbol.symbol, !rd);
      wrong += symbol.code != other.code || symbol.code == expected.code;
      wrong += !valid || (rd ? decoded.in_plus : decoded.in_minus);
      expected = other;
    } else if (fault == "code") {
      wrong += valid || ones(symbol.code) != ones(expected.code);
    } else if (fault == "stuck-high" || fault == "stuck-low") {
      wrong += symbol.code != (fault == "stuck-high" ? 0x3FF : 0);
    } else if (fault == "flip") {
      wrong += symbol.code == expected.code;
    } else {
      wrong++;
    }
    rd = expected.rd_after;
  }
  return wrong;
}

// Front end by direct numerical convolution of the NRZ line with the Gaussian response
double convolved(const ChannelConfig& settings, const ChannelTruth& truth, double time) {
  double sigma = std::sqrt(std::log(2.0)) / (2 * M_PI * settings.bandwidth) * kSampleRate;
  const int steps = 20000;
  double span = 8 * sigma;
  double sum = 0, weight = 0;
  for (int i = 0; i < steps; i++) {
    double offset = -span + 2 * span * (i + 0.5) / steps;
    double kernel = std::exp(-0.5 * offset * offset / (sigma * sigma));
    double at = time - offset;
    auto after = std::upper_bound(truth.boundary.begin(), truth.boundary.end(), at);
    size_t k = after == truth.boundary.begin() ? 0 : static_cast<size_t>(after - truth.boundary.begin() - 1);
    double level = truth.bits[std::min(k, truth.bits.size() - 1)] ? 1 : -1;
    sum += kernel * level;
    weight += kernel;
  }
  return sum / weight;
}

void check_case(const std::string& path) {
  CaseConfig config = read_case(path);
  Generator generator(config);
  std::string name = path.substr(path.find_last_of('/') + 1);
  int wrong = 0;
  char detail[200];

  // Blocks and valid flags
  for (uint64_t b = 0; b < config.blocks; b++) {
    const Block& block = generator.blocks()[b];
    if (block.index != config.start_block + b) wrong++;
    for (int channel = 0; channel < kChannels; channel++) {
      const ChannelConfig& settings = config.channel[channel];
      bool stopped = !settings.enabled;
      for (const ClockStop& stop : settings.stops) {
        uint64_t first = b * kBlockSamples, last = first + kBlockSamples - 1;
        stopped |= last >= stop.sample && first < stop.sample + stop.length + settings.retrain;
      }
      if (((block.valid >> channel) & 1) == stopped) wrong++;
    }
  }
  report(wrong == 0, name + " blocks", std::to_string(config.blocks) + " blocks, index and valid flags");

  for (int channel = 0; channel < kChannels; channel++) {
    const ChannelConfig& settings = config.channel[channel];
    if (!settings.enabled) continue;
    const ChannelTruth& truth = generator.truth(channel);
    std::string label = name + " ch" + std::to_string(channel);

    int symbol_errors = check_symbols(settings, truth);
    std::snprintf(detail, sizeof detail, "%zu symbols decode as marked", truth.symbols.size());
    report(symbol_errors == 0, label + " symbols", symbol_errors ? std::to_string(symbol_errors) + " mismatches" : detail);

    // Mean bit period against the rate and offset
    size_t count = truth.boundary.size() - 1;
    double mean_ui = (truth.boundary[count] - truth.boundary[0]) / count;
    double ppm = (settings.ui() / mean_ui - 1) * 1e6 + settings.ppm;
    double tolerance = 1 + 1e6 * (settings.rj + 2 * settings.pj) / count;
    std::snprintf(detail, sizeof detail, "%.4f ppm over %zu bits, set %.1f", ppm, count, settings.ppm);
    report(std::fabs(ppm - settings.ppm) < tolerance, label + " rate", detail);

    // Crossings sit at the mid level and match the launch when no neighbour is near
    double worst = 0, worst_shift = 0;
    for (const Transition& edge : truth.transitions) {
      worst = std::max(worst, std::fabs(generator.analog(channel, edge.crossing)));
      worst_shift = std::max(worst_shift, std::fabs(edge.crossing - edge.time));
    }
    double shift_limit = settings.ui() >= 3.9 ? 1e-3 : 0.5;
    std::snprintf(detail, sizeof detail, "level %.2e, shift from launch %.2e samples", worst, worst_shift);
    report(worst < 1e-9 && worst_shift < shift_limit, label + " crossings", detail);

    // Analytic rendering against a numerical convolution near a few edges
    double deviation = 0;
    for (size_t j = 1; j < truth.transitions.size() && j < 40; j += 7)
      for (double delta = -1.5; delta <= 1.5; delta += 0.25) {
        double time = truth.transitions[j].time + delta;
        deviation = std::max(deviation, std::fabs(generator.analog(channel, time) - convolved(settings, truth, time)));
      }
    std::snprintf(detail, sizeof detail, "largest difference %.2e of full scale", deviation);
    report(deviation < 5e-4, label + " front end", detail);

    // ADC codes of a clean channel follow the front end exactly
    if (settings.noise == 0 && settings.sample_jitter == 0) {
      int code_errors = 0;
      for (uint64_t b = 0; b < config.blocks; b += 17) {
        const Block& block = generator.blocks()[b];
        if (!((block.valid >> channel) & 1)) continue;
        for (int i = 0; i < kBlockSamples; i++) {
          double level = settings.mid + settings.offset_error +
                         (1 + settings.gain_error) * settings.amplitude / 2 * generator.analog(channel, b * 8.0 + i);
          int expected = static_cast<int>(std::min(255.0, std::max(0.0, std::floor(level + 0.5))));
          code_errors += block.samples[channel][i] != expected;
        }
      }
      report(code_errors == 0, label + " ADC codes", std::to_string(code_errors) + " codes differ");
    }
  }
}

}  // namespace

int main(int argc, char** argv) {
  check_known_codes();
  check_code_properties();
  check_bad_case();
  for (int i = 1; i < argc; i++) {
    try {
      check_case(argv[i]);
    } catch (const std::exception& error) {
      report(false, argv[i], error.what());
    }
  }
  std::printf("%d failed\n", failures);
  return failures ? 1 : 0;
}
