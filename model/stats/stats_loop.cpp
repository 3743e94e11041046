// Recovery loop lock and bit errors at 1, 10 and 125 Mb/s with +-300 ppm, over a grid of loop gains
#include <cstdio>
#include <exception>
#include <string>
#include <vector>

#include "common.h"

namespace {

struct ChannelFigures {
  int64_t lock_block = -1;  // block of the first decoded symbol, from the record start
  uint64_t bits = 0;
  uint64_t bit_errors = 0;
  uint64_t slips = 0;
  uint64_t symbols = 0;
  uint64_t symbol_errors = 0;
};

// Absolute time in samples of a short time, taken near the start of its block
double unwrap(uint32_t time, uint64_t block, uint64_t base) {
  uint32_t reference = static_cast<uint32_t>(block * 8 * 256);
  int32_t offset = static_cast<int32_t>(time - reference);
  return static_cast<double>(block * 8 - base) + offset / 256.0;
}

size_t bit_at(const std::vector<double>& boundary, double time) {
  auto next = std::upper_bound(boundary.begin(), boundary.end(), time);
  if (next == boundary.begin()) return 0;
  return static_cast<size_t>(next - boundary.begin() - 1);
}

ChannelFigures figures(const dso::System& system, const linkgen::Generator& generator, int channel) {
  ChannelFigures result;
  const linkgen::ChannelTruth& truth = generator.truth(channel);
  uint64_t base = generator.config().start_block * 8;
  const auto& symbols = system.symbols(channel);
  if (symbols.empty()) return result;
  uint64_t lock = symbols.front().block;
  result.lock_block = static_cast<int64_t>(lock - generator.config().start_block);

  size_t previous = 0;
  bool first = true;
  for (const dso::BitRecord& bit : system.bits(channel)) {
    if (bit.block <= lock) continue;
    double middle = 0.5 * (unwrap(bit.start, bit.block, base) + unwrap(bit.stop, bit.block, base));
    size_t k = bit_at(truth.boundary, middle);
    if (!first && k != previous + 1) result.slips++;
    first = false;
    previous = k;
    result.bits++;
    if (k >= truth.bits.size() || bit.value != truth.bits[k]) result.bit_errors++;
  }

  std::vector<double> starts;
  for (const linkgen::SymbolTruth& symbol : truth.symbols) starts.push_back(symbol.start);
  for (const dso::SymbolRecord& symbol : symbols) {
    double middle = 0.5 * (unwrap(symbol.start, symbol.block, base) + unwrap(symbol.stop, symbol.block, base));
    size_t s = bit_at(starts, middle);
    result.symbols++;
    if (s >= truth.symbols.size() || symbol.code != truth.symbols[s].code || symbol.code_err || symbol.disp_err)
      result.symbol_errors++;
  }
  return result;
}

linkgen::CaseConfig make_case(double rate, int kp, int ki) {
  double per_bit = 500e6 / rate;
  uint64_t bits = rate >= 100e6 ? 40000 : rate >= 10e6 ? 12000 : 3000;
  std::string text =
      "seed = 41\n"
      "rate = " + std::to_string(rate) + "\n"
      "blocks = " + std::to_string(static_cast<uint64_t>(bits * per_bit / 8)) + "\n"
      "stream = idle*4 random*400\n"
      "set.kp = " + std::to_string(kp) + "\n"
      "set.ki = " + std::to_string(ki) + "\n"
      "ch0.ppm = 300\n"
      "ch1.ppm = -300\n"
      "ch1.link_start = 1.9\n"
      "ch2.ppm = 300\n"
      "ch3.ppm = -300\n"
      "ch3.link_start = 2.6\n"
      "ch2.noise = 6\nch3.noise = 6\n"
      "ch2.rj = 0.03\nch3.rj = 0.03\n"
      "ch2.pj = 0.1\nch3.pj = 0.1\n"
      "ch2.pj_freq = " + std::to_string(rate / 1000) + "\nch3.pj_freq = " + std::to_string(rate / 1000) + "\n"
      "ch2.set.hysteresis = 160\nch3.set.hysteresis = 160\n";
  return linkgen::parse_case(text, "loop");
}

}  // namespace

int main(int argc, char** argv) {
  if (argc != 2) {
    std::fprintf(stderr, "usage: stats_loop OUTPUT_PREFIX\n");
    return 2;
  }
  FILE* out = std::fopen((std::string(argv[1]) + ".txt").c_str(), "w");
  if (!out) {
    std::fprintf(stderr, "stats_loop: cannot write %s.txt\n", argv[1]);
    return 1;
  }
  const double rates[] = {1e6, 10e6, 125e6};
  const int kps[] = {2, 3, 4, 5};
  const int kis[] = {8, 10, 12, 14};
  bool defaults_clean = true;
  bool ran = true;
  try {
    for (FILE* stream : {stdout, out})
      std::fprintf(stream, "# rate kp ki | per channel: lock block, bits, bit errors, slips, symbols, symbol errors\n"
                           "# ch0 +300 ppm clean, ch1 -300 ppm clean, ch2 +300 ppm stressed, ch3 -300 ppm stressed\n");
    for (double rate : rates)
      for (int kp : kps)
        for (int ki : kis) {
          linkgen::CaseConfig config = make_case(rate, kp, ki);
          linkgen::Generator generator(config);
          dso::System system;
          stats::run_model(system, generator, stats::Tables());
          std::string line;
          char field[120];
          std::snprintf(field, sizeof field, "%5.0f %2d %2d |", rate / 1e6, kp, ki);
          line += field;
          for (int channel = 0; channel < dso::kChannels; channel++) {
            ChannelFigures result = figures(system, generator, channel);
            std::snprintf(field, sizeof field, " %6lld %6llu %4llu %3llu %5llu %4llu |", (long long)result.lock_block,
                          (unsigned long long)result.bits, (unsigned long long)result.bit_errors,
                          (unsigned long long)result.slips, (unsigned long long)result.symbols,
                          (unsigned long long)result.symbol_errors);
            line += field;
            if (kp == 3 && ki == 10 && channel < 2 &&
                (result.lock_block < 0 || result.bit_errors || result.slips || result.symbol_errors))
              defaults_clean = false;
          }
          for (FILE* stream : {stdout, out}) std::fprintf(stream, "%s\n", line.c_str());
          std::fflush(stdout);
        }
  } catch (const std::exception& error) {
    std::fprintf(stderr, "stats_loop: %s\n", error.what());
    ran = false;
  }
  std::fclose(out);
  if (!defaults_clean) std::fprintf(stderr, "stats_loop: the defaults lose bits on a clean link\n");
  return ran && defaults_clean ? 0 : 1;
}
