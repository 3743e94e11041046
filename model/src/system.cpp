// Four chains, the hold slots and the trigger combiner
#include <algorithm>
#include <deque>
#include <map>
#include <stdexcept>

#include "chain.h"
#include "dso_model.h"

namespace dso {
namespace {

struct BlockInput {
  bool present = false;
  uint64_t block = 0;
  uint8_t samples[8] = {};
  bool valid = false;
  std::vector<Event> events;
};

struct Decision {
  uint64_t block;  // clock of the decision
  bool invalid;
  std::vector<Qualified> events;
  uint32_t a_matches;
};

struct Slot {
  bool valid = false;
  uint64_t release = 0;
  Mode mode = Mode::Off;
  Time time = 0;
  uint32_t distance = 0;
};

uint64_t release_block(Time time) { return ((time_index(time) + kReleaseLatency) >> 3) & kBlockMask; }

}  // namespace

struct System::Impl {
  std::array<Channel, kChannels> channels;
  std::array<BlockInput, kChannels> inputs;
  std::array<std::deque<Decision>, kChannels> decisions;
  std::array<Slot, kChannels> slots;
  Slot forced;

  // Events by the block that applies them, each with its posting number
  std::map<uint64_t, std::vector<std::pair<uint64_t, Event>>> queue;
  uint64_t posted = 0;

  bool started = false;
  uint64_t next_block = 0;
  bool armed = false;
  uint64_t arm_index = 0;
  uint32_t pre = 32768;
  uint8_t sources = 0xF;

  std::array<std::vector<EdgeRecord>, kChannels> edges;
  std::array<std::vector<BitRecord>, kChannels> bits;
  std::array<std::vector<SymbolRecord>, kChannels> symbols;
  std::array<std::vector<QualifiedRecord>, kChannels> qualified;
  std::vector<TriggerRecord> triggers;
  std::array<ChannelCounters, kChannels> counters;

  // A late event waits for the next block to enter
  void enqueue(uint64_t number, const Event& event) {
    uint64_t block = ((event.index + 7) >> 3) & kBlockMask;
    if (started && int64_t((block - next_block) << 3) < 0) block = next_block;
    queue[block].emplace_back(number, event);
  }

  void discard_held() {
    for (Slot& slot : slots) slot.valid = false;
    forced.valid = false;
  }

  void apply_system(const Event& event, uint64_t block) {
    uint64_t start = block * 8;
    switch (event.kind) {
      case Kind::Arm:
        // An arm while armed is ignored, as the trigger domain never lists one
        if (armed) break;
        armed = true;
        arm_index = start;
        discard_held();
        break;
      case Kind::Force:
        if (armed && !forced.valid) {
          uint64_t index = arm_index + pre;
          if (int64_t(index - start) < 0) index = start;
          forced.valid = true;
          forced.mode = Mode::Off;
          forced.time = time_of_sample(index);
          forced.release = release_block(forced.time);
        }
        break;
      case Kind::Set:
        if (event.field == uint8_t(Field::Pre)) pre = event.value & 0x1FFFF;
        if (event.field == uint8_t(Field::Sources)) sources = event.value & 0xF;
        break;
      default: break;
    }
  }

  void decide(int channel, const Decision& decision) {
    Slot& slot = slots[channel];
    if (decision.invalid) slot.valid = false;
    counters[channel].a_matches += decision.a_matches;

    for (const Qualified& event : decision.events) {
      ++counters[channel].matches;
      uint64_t index = time_index(event.time);
      bool held = false;
      if (armed && int64_t(index - arm_index) >= int64_t(pre)) {
        if (slot.valid) {
          ++counters[channel].dropped;
        } else {
          slot = Slot{true, release_block(event.time), event.mode, event.time, event.distance};
          held = true;
        }
      }
      qualified[channel].push_back(
          QualifiedRecord{event.block, event.mode, index, time_frac(event.time), held, event.distance});
    }
  }

  void combine(uint64_t block) {
    int winner = -1;
    Slot best;
    for (int channel = 0; channel < kChannels; ++channel) {
      Slot& slot = slots[channel];
      if (!slot.valid || slot.release != block) continue;
      slot.valid = false;
      if (!(sources >> channel & 1)) continue;
      if (winner < 0 || time_diff(slot.time, best.time) < 0) {
        winner = channel;
        best = slot;
      }
    }

    // The forced trigger loses every tie
    if (forced.valid && forced.release == block) {
      forced.valid = false;
      if (winner < 0 || time_diff(forced.time, best.time) < 0) {
        winner = kSourceForced;
        best = forced;
      }
    }

    if (winner < 0 || !armed) return;
    triggers.push_back(
        TriggerRecord{block, uint8_t(winner), best.mode, time_index(best.time), time_frac(best.time), best.distance});
    armed = false;
    discard_held();
  }
};

System::System(bool sequence_option) : impl_(new Impl) {
  for (Channel& channel : impl_->channels) channel.set_sequence_option(sequence_option);
}

System::~System() { delete impl_; }

void System::write_table(int channel, int bank, int polarity, int raw, uint8_t value) {
  if (channel < 0 || channel >= kChannels || bank < 0 || bank > 1 || polarity < 0 || polarity > 1 || raw < 0 ||
      raw > 255)
    throw std::invalid_argument("write_table: argument out of range");
  impl_->channels[channel].write_table(bank, polarity, raw, value);
}

void System::post(const Event& event) { impl_->enqueue(impl_->posted++, event); }

void System::step(uint64_t block, const uint8_t samples[kChannels][8], const bool valid[kChannels]) {
  Impl& s = *impl_;
  if (block > kBlockMask) throw std::invalid_argument("step: block index beyond 2^61");
  if (s.started && block != s.next_block) throw std::invalid_argument("step: blocks are not consecutive");

  // Events posted before the first step for an earlier block apply at the first
  if (!s.started) {
    s.started = true;
    s.next_block = block;
    auto queued = std::move(s.queue);
    s.queue.clear();
    for (auto& [key, entries] : queued)
      for (auto& [number, event] : entries) s.enqueue(number, event);
  }
  s.next_block = (block + 1) & kBlockMask;

  // Events of this block, in the order they were posted
  std::vector<std::pair<uint64_t, Event>> due;
  auto found = s.queue.find(block);
  if (found != s.queue.end()) {
    due = std::move(found->second);
    s.queue.erase(found);
    std::stable_sort(due.begin(), due.end(), [](const auto& a, const auto& b) { return a.first < b.first; });
  }

  std::array<std::vector<Event>, kChannels> channel_events;
  for (const auto& [number, event] : due) {
    bool system_wide = event.kind == Kind::Arm || event.kind == Kind::Force ||
                       (event.kind == Kind::Set && event.channel == kSystem);
    if (system_wide)
      s.apply_system(event, block);
    else if (event.kind == Kind::Set && event.channel < kChannels)
      channel_events[event.channel].push_back(event);
  }

  // Chains finish the previous block, now that its successor is known
  for (int channel = 0; channel < kChannels; ++channel) {
    bool flush = std::any_of(channel_events[channel].begin(), channel_events[channel].end(),
                             [](const Event& event) { return flushes_filter(event.field); });
    bool valid_now = valid[channel] && !flush;

    BlockInput& input = s.inputs[channel];
    if (input.present) {
      ChannelOutputs out{&s.edges[channel], &s.bits[channel], &s.symbols[channel], &s.counters[channel]};
      std::vector<Qualified> events;
      uint32_t a_matches = 0;
      s.channels[channel].process(input.block, input.samples, input.valid, input.events, valid_now,
                                  samples[channel][0], out, events, a_matches);
      s.decisions[channel].push_back(
          Decision{(input.block + kDecisionLatency) & kBlockMask, !input.valid, std::move(events), a_matches});
    }

    input.present = true;
    input.block = block;
    std::copy(samples[channel], samples[channel] + 8, input.samples);
    input.valid = valid_now;
    input.events = std::move(channel_events[channel]);
  }

  // Decisions of data block - 30
  for (int channel = 0; channel < kChannels; ++channel) {
    auto& queue = s.decisions[channel];
    while (!queue.empty() && queue.front().block == block) {
      s.decide(channel, queue.front());
      queue.pop_front();
    }
  }

  s.combine(block);
}

const std::vector<EdgeRecord>& System::edges(int channel) const { return impl_->edges.at(channel); }
const std::vector<BitRecord>& System::bits(int channel) const { return impl_->bits.at(channel); }
const std::vector<SymbolRecord>& System::symbols(int channel) const { return impl_->symbols.at(channel); }
const std::vector<QualifiedRecord>& System::qualified(int channel) const { return impl_->qualified.at(channel); }
const std::vector<TriggerRecord>& System::triggers() const { return impl_->triggers; }
const ChannelCounters& System::counters(int channel) const { return impl_->counters.at(channel); }
bool System::armed() const { return impl_->armed; }

void System::clear_outputs() {
  Impl& s = *impl_;
  for (int channel = 0; channel < kChannels; ++channel) {
    s.edges[channel].clear();
    s.bits[channel].clear();
    s.symbols[channel].clear();
    s.qualified[channel].clear();
  }
  s.triggers.clear();
}

}  // namespace dso
