// Runs generated links through the model library for the statistics programs
#pragma once

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <string>
#include <vector>

#include "dso_model.h"
#include "link.h"

namespace stats {

inline dso::Event model_event(const linkgen::ModelEvent& event) {
  dso::Kind kind = dso::Kind::Set;
  if (event.kind == "ARM") kind = dso::Kind::Arm;
  else if (event.kind == "FORCE") kind = dso::Kind::Force;
  else if (event.kind == "INVALID") kind = dso::Kind::Invalid;
  else if (event.kind == "VALID") kind = dso::Kind::Valid;
  int field = event.kind == "SET" ? linkgen::field_id(event.field) : 0;
  return dso::Event{event.index, static_cast<uint8_t>(event.channel), kind, static_cast<uint8_t>(field),
                    static_cast<uint32_t>(event.value)};
}

// Correction tables, [channel][polarity][raw], loaded into bank 1 and selected at the start
struct Tables {
  bool loaded = false;
  uint8_t value[dso::kChannels][2][256] = {};
};

inline void run_model(dso::System& system, const linkgen::Generator& generator, const Tables& tables) {
  if (tables.loaded)
    for (int channel = 0; channel < dso::kChannels; channel++)
      for (int polarity = 0; polarity < 2; polarity++)
        for (int raw = 0; raw < 256; raw++)
          system.write_table(channel, 1, polarity, raw, tables.value[channel][polarity][raw]);

  uint64_t base = generator.config().start_block * 8;
  for (const linkgen::ModelEvent& event : generator.model_events()) system.post(model_event(event));
  if (tables.loaded)
    for (int channel = 0; channel < dso::kChannels; channel++)
      system.post(dso::Event{base, static_cast<uint8_t>(channel), dso::Kind::Set,
                             static_cast<uint8_t>(dso::Field::CorrBank), 1});

  for (const linkgen::Block& block : generator.blocks()) {
    uint8_t samples[dso::kChannels][8];
    bool valid[dso::kChannels];
    for (int channel = 0; channel < dso::kChannels; channel++) {
      std::copy(block.samples[channel], block.samples[channel] + 8, samples[channel]);
      valid[channel] = (block.valid >> channel) & 1;
    }
    system.step(block.index, samples, valid);
  }
}

struct Moments {
  double count = 0, sum = 0, squares = 0, largest = 0;
  void add(double value) {
    count++;
    sum += value;
    squares += value * value;
    largest = std::max(largest, std::fabs(value));
  }
  double mean() const { return count ? sum / count : 0; }
  double rms() const { return count ? std::sqrt(squares / count) : 0; }
  double sigma() const { return count ? std::sqrt(std::max(0.0, squares / count - mean() * mean())) : 0; }
};

}  // namespace stats
