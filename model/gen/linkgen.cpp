#include <cstdio>
#include <exception>
#include <string>

#include "link.h"

int main(int argc, char** argv) {
  if (argc != 3) {
    std::fprintf(stderr, "usage: linkgen CASE OUTPUT_PREFIX\n"
                         "writes OUTPUT_PREFIX.blocks, .truth and .events\n");
    return 2;
  }
  try {
    linkgen::Generator generator(linkgen::read_case(argv[1]));
    std::string prefix = argv[2];
    generator.write_blocks(prefix + ".blocks");
    generator.write_truth(prefix + ".truth");
    generator.write_events(prefix + ".events");

    const auto& config = generator.config();
    size_t edges = 0, symbols = 0, faults = 0;
    for (int channel = 0; channel < linkgen::kChannels; channel++) {
      edges += generator.truth(channel).transitions.size();
      symbols += generator.truth(channel).symbols.size();
      for (const auto& symbol : generator.truth(channel).symbols) faults += symbol.fault != nullptr;
    }
    std::printf("%s: %llu blocks, %zu edges, %zu symbols, %zu faulted\n", argv[1],
                static_cast<unsigned long long>(config.blocks), edges, symbols, faults);
  } catch (const std::exception& error) {
    std::fprintf(stderr, "linkgen: %s\n", error.what());
    return 1;
  }
  return 0;
}
