// Edge time error and code-density linearity of the interpolated fraction, before and after correction
#include <cstdio>
#include <exception>
#include <fstream>
#include <string>
#include <vector>

#include "common.h"

namespace {

struct Result {
  stats::Moments error[3];  // falling, rising, both
  uint64_t histogram[2][256] = {};
  uint64_t corrected[2][256] = {};
  uint64_t unmatched = 0;
  uint64_t truth_edges = 0;
};

Result measure(const linkgen::CaseConfig& config, const stats::Tables& tables) {
  linkgen::Generator generator(config);
  dso::System system;
  stats::run_model(system, generator, tables);

  Result result;
  uint64_t base = config.start_block * 8;
  for (int channel = 0; channel < dso::kChannels; channel++) {
    if (!config.channel[channel].enabled) continue;
    const std::vector<linkgen::Transition>& truth = generator.truth(channel).transitions;
    std::vector<double> crossings[2];
    for (const linkgen::Transition& edge : truth) {
      // only edges inside the record can be seen
      if (edge.crossing < 1 || edge.crossing > config.blocks * 8.0 - 1) continue;
      crossings[edge.rising].push_back(edge.crossing);
      result.truth_edges++;
    }

    for (const dso::EdgeRecord& edge : system.edges(channel)) {
      double time = static_cast<double>(edge.block * 8 + edge.pos - base) - edge.corr / 256.0;
      const std::vector<double>& list = crossings[edge.rising];
      auto next = std::lower_bound(list.begin(), list.end(), time);
      double best = 1e9;
      if (next != list.end()) best = *next - time;
      if (next != list.begin() && time - *std::prev(next) < std::fabs(best)) best = *std::prev(next) - time;
      if (std::fabs(best) > 1.0) {
        result.unmatched++;
        continue;
      }
      double error = -best;  // model time minus true crossing, in samples
      result.error[edge.rising].add(error);
      result.error[2].add(error);
      result.histogram[edge.rising][edge.raw]++;
      result.corrected[edge.rising][edge.corr]++;
    }
  }
  return result;
}

struct Linearity {
  double dnl[256];
  double inl[256];
  double max_dnl = 0, max_inl = 0, sigma_inl = 0;
};

// Code-density DNL and INL in LSB (1/256 sample), as DNL_i = (n_i - n)/n and INL_j = sum of DNL_0..j
Linearity linearity(const uint64_t counts[256]) {
  Linearity result;
  double total = 0;
  for (int i = 0; i < 256; i++) total += counts[i];
  double mean = total / 256;
  double sum = 0, inl_sum = 0, inl_squares = 0;
  for (int i = 0; i < 256; i++) {
    result.dnl[i] = mean > 0 ? (counts[i] - mean) / mean : 0;
    sum += result.dnl[i];
    result.inl[i] = sum;
    result.max_dnl = std::max(result.max_dnl, std::fabs(result.dnl[i]));
    result.max_inl = std::max(result.max_inl, std::fabs(result.inl[i]));
    inl_sum += sum;
    inl_squares += sum * sum;
  }
  result.sigma_inl = std::sqrt(std::max(0.0, inl_squares / 256 - (inl_sum / 256) * (inl_sum / 256)));
  return result;
}

// Table entry for every raw code: the centre of its bin in the cumulative histogram,
// corr[k] = min(255, floor((512 C_k + 256 n_k + N) / 2N)) with C_k the count below k.
void correction(const uint64_t counts[256], uint8_t table[256]) {
  uint64_t total = 0;
  for (int i = 0; i < 256; i++) total += counts[i];
  uint64_t below = 0;
  for (int k = 0; k < 256; k++) {
    uint64_t value = total ? (512 * below + 256 * counts[k] + total) / (2 * total) : k;
    table[k] = static_cast<uint8_t>(std::min<uint64_t>(255, value));
    below += counts[k];
  }
}

void print_result(FILE* out, const char* title, const Result& result) {
  std::fprintf(out, "%s\n", title);
  std::fprintf(out, "  edges matched %.0f of %llu in the record, unmatched model edges %llu\n", result.error[2].count,
               (unsigned long long)result.truth_edges, (unsigned long long)result.unmatched);
  const char* names[3] = {"falling", "rising", "both"};
  for (int p = 0; p < 3; p++)
    std::fprintf(out, "  %-8s n %7.0f  mean %+.5f  rms %.5f  sigma %.5f  max %.4f sample\n", names[p],
                 result.error[p].count, result.error[p].mean(), result.error[p].rms(), result.error[p].sigma(),
                 result.error[p].largest);
  for (int p = 1; p >= 0; p--) {
    Linearity raw = linearity(result.histogram[p]);
    Linearity corrected = linearity(result.corrected[p]);
    std::fprintf(out, "  %-8s raw  max|DNL| %.3f  max|INL| %.3f  sigma INL %.3f LSB\n", names[p], raw.max_dnl,
                 raw.max_inl, raw.sigma_inl);
    std::fprintf(out, "  %-8s corr max|DNL| %.3f  max|INL| %.3f  sigma INL %.3f LSB\n", names[p], corrected.max_dnl,
                 corrected.max_inl, corrected.sigma_inl);
  }
}

void write_histogram(const std::string& path, const Result& result) {
  std::ofstream file(path);
  file << "# made by stats_timing\n# raw rising falling dnl_rising inl_rising dnl_falling inl_falling "
          "corrected_rising corrected_falling\n";
  Linearity rising = linearity(result.histogram[1]);
  Linearity falling = linearity(result.histogram[0]);
  for (int k = 0; k < 256; k++) {
    char line[200];
    std::snprintf(line, sizeof line, "%d %llu %llu %.4f %.4f %.4f %.4f %llu %llu\n", k,
                  (unsigned long long)result.histogram[1][k], (unsigned long long)result.histogram[0][k],
                  rising.dnl[k], rising.inl[k], falling.dnl[k], falling.inl[k],
                  (unsigned long long)result.corrected[1][k], (unsigned long long)result.corrected[0][k]);
    file << line;
  }
}

}  // namespace

int main(int argc, char** argv) {
  if (argc != 3) {
    std::fprintf(stderr, "usage: stats_timing CASE OUTPUT_PREFIX\n");
    return 2;
  }
  try {
    std::string prefix = argv[2];
    linkgen::CaseConfig config = linkgen::read_case(argv[1]);

    // Identity table
    stats::Tables none;
    Result before = measure(config, none);

    // Table from the histogram of all channels, the same table loaded into every channel
    stats::Tables tables;
    tables.loaded = true;
    for (int p = 0; p < 2; p++) {
      uint8_t table[256];
      correction(before.histogram[p], table);
      for (int channel = 0; channel < dso::kChannels; channel++) std::copy(table, table + 256, tables.value[channel][p]);
    }
    Result after_same = measure(config, tables);

    // A fresh link, other data and phases, for an out-of-sample figure
    linkgen::CaseConfig other = config;
    other.seed += 1000;
    for (int channel = 0; channel < dso::kChannels; channel++) {
      other.channel[channel].seed += 1000;
      other.channel[channel].link_start += 0.37 * (channel + 1);
    }
    Result after_other = measure(other, tables);

    FILE* out = std::fopen((prefix + ".txt").c_str(), "w");
    if (!out) throw std::runtime_error("cannot write " + prefix + ".txt");
    for (FILE* stream : {stdout, out}) {
      std::fprintf(stream, "case %s, %llu blocks, threshold %lld (Q12.4)\n", argv[1], (unsigned long long)config.blocks,
                   (long long)std::llround(16 * config.channel[0].mid));
      print_result(stream, "identity table", before);
      print_result(stream, "corrected, same link", after_same);
      print_result(stream, "corrected, fresh link (seed + 1000)", after_other);
      double target = 1.0 / 16;
      std::fprintf(stream, "target 1/16 sample rms: identity %s (%.4f), corrected %s (%.4f)\n",
                   before.error[2].rms() <= target ? "met" : "missed", before.error[2].rms(),
                   after_other.error[2].rms() <= target ? "met" : "missed", after_other.error[2].rms());
    }
    std::fclose(out);

    write_histogram(prefix + "-histogram.txt", before);
    // Tables file for the model command line: channel bank polarity raw value
    std::ofstream table_file(prefix + "-tables.txt");
    table_file << "# made by stats_timing from " << argv[1] << ", bank 1, select it with SET 0x07 1\n";
    for (int channel = 0; channel < dso::kChannels; channel++)
      for (int p = 0; p < 2; p++)
        for (int k = 0; k < 256; k++)
          table_file << channel << " 1 " << p << ' ' << k << ' ' << int(tables.value[channel][p][k]) << '\n';

    bool sane = before.error[2].count >= 100000 && before.unmatched == 0;
    if (!sane) std::fprintf(stderr, "stats_timing: fewer than 100000 matched edges or unmatched edges\n");
    return sane ? 0 : 1;
  } catch (const std::exception& error) {
    std::fprintf(stderr, "stats_timing: %s\n", error.what());
    return 1;
  }
}
