// The CI cases through the model library, with decoded symbols checked against the generator's truth
#include <cstdio>
#include <exception>
#include <string>
#include <vector>

#include "../stats/common.h"

namespace {

double unwrap(uint32_t time, uint64_t block, uint64_t base) {
  uint32_t reference = static_cast<uint32_t>(block * 8 * 256);
  int32_t offset = static_cast<int32_t>(time - reference);
  return static_cast<double>(block * 8 - base) + offset / 256.0;
}

struct Figures {
  uint64_t symbols = 0;       // decoded
  uint64_t wrong = 0;         // code differs from the one sent, outside a fault
  uint64_t false_flags = 0;   // flagged without a fault at or just before it
  uint64_t faults = 0;        // faults inside the decoded span
  uint64_t missed = 0;        // code or stuck faults not flagged as code errors, disparity faults not flagged
};

Figures check(const dso::System& system, const linkgen::Generator& generator, int channel) {
  Figures result;
  const linkgen::ChannelTruth& truth = generator.truth(channel);
  uint64_t base = generator.config().start_block * 8;
  std::vector<double> starts;
  for (const linkgen::SymbolTruth& symbol : truth.symbols) starts.push_back(symbol.start);

  std::vector<bool> seen(truth.symbols.size(), false);
  for (const dso::SymbolRecord& symbol : system.symbols(channel)) {
    double middle = 0.5 * (unwrap(symbol.start, symbol.block, base) + unwrap(symbol.stop, symbol.block, base));
    auto next = std::upper_bound(starts.begin(), starts.end(), middle);
    if (next == starts.begin()) continue;
    size_t s = static_cast<size_t>(next - starts.begin() - 1);
    result.symbols++;
    seen[s] = true;

    const linkgen::SymbolTruth& sent = truth.symbols[s];
    bool faulted = sent.fault != nullptr;
    // a fault can move the receiver's disparity, which shows on a later correct symbol
    bool after_fault = false;
    for (size_t back = 1; back <= 3 && back <= s; back++) after_fault |= truth.symbols[s - back].fault != nullptr;

    if (!faulted && symbol.code != sent.code) result.wrong++;
    if ((symbol.code_err || symbol.disp_err) && !faulted && !after_fault) result.false_flags++;
    if (faulted) {
      std::string kind = sent.fault;
      result.faults++;
      bool flagged = kind == "disparity" ? symbol.disp_err
                     : kind == "flip"    ? true
                                         : symbol.code_err;
      if (!flagged) result.missed++;
    }
  }
  return result;
}

}  // namespace

int main(int argc, char** argv) {
  int failed = 0;
  for (int i = 1; i < argc; i++) {
    std::string name = argv[i];
    name = name.substr(name.find_last_of('/') + 1);
    try {
      linkgen::Generator generator(linkgen::read_case(argv[i]));
      dso::System system;
      stats::run_model(system, generator, stats::Tables());
      for (int channel = 0; channel < dso::kChannels; channel++) {
        if (!generator.config().channel[channel].enabled) continue;
        Figures result = check(system, generator, channel);
        bool pass = result.symbols > 0 && result.wrong == 0 && result.false_flags == 0 && result.missed == 0;
        std::printf("%s %s ch%d: %llu symbols, %llu wrong, %llu false flags, %llu faults, %llu missed\n",
                    pass ? "PASS" : "FAIL", name.c_str(), channel, (unsigned long long)result.symbols,
                    (unsigned long long)result.wrong, (unsigned long long)result.false_flags,
                    (unsigned long long)result.faults, (unsigned long long)result.missed);
        failed += !pass;
      }
      std::printf("     %s: %zu triggers\n", name.c_str(), system.triggers().size());
    } catch (const std::exception& error) {
      std::printf("FAIL %s: %s\n", name.c_str(), error.what());
      failed++;
    }
  }
  if (argc < 2) {
    std::printf("FAIL no case files\n");
    failed++;
  }
  std::printf("%d failed\n", failed);
  return failed ? 1 : 0;
}
