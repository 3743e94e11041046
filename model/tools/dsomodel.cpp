// Command-line runner of the trigger-chain model
#include <algorithm>
#include <cctype>
#include <cerrno>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iterator>
#include <map>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "../src/code8b10b.h"
#include "dso_model.h"

namespace {

constexpr size_t kRecordBytes = 48;
constexpr uint64_t kBlockMask = (uint64_t(1) << 61) - 1;

struct InputError : std::runtime_error {
  using std::runtime_error::runtime_error;
};

[[noreturn]] void fail(const std::string& where, const std::string& what) { throw InputError(where + ": " + what); }

struct Block {
  uint64_t index;
  uint8_t mask;
  uint8_t samples[dso::kChannels][8];
};

std::vector<Block> read_blocks(const std::string& path) {
  std::ifstream file(path, std::ios::binary);
  if (!file) fail(path, "cannot open");
  std::vector<uint8_t> bytes((std::istreambuf_iterator<char>(file)), std::istreambuf_iterator<char>());
  if (bytes.empty()) fail(path, "no blocks");
  if (bytes.size() % kRecordBytes) fail(path, "size is not a multiple of 48 bytes");

  std::vector<Block> blocks(bytes.size() / kRecordBytes);
  for (size_t n = 0; n < blocks.size(); ++n) {
    const uint8_t* record = &bytes[n * kRecordBytes];
    std::string where = path + ": block record " + std::to_string(n);
    Block& block = blocks[n];
    block.index = 0;
    for (int i = 7; i >= 0; --i) block.index = block.index << 8 | record[i];
    block.mask = record[8];
    if (block.index > kBlockMask) fail(where, "block index beyond 2^61");
    if (block.mask & 0xF0) fail(where, "valid mask has bits above channel 3");
    for (int i = 9; i < 16; ++i)
      if (record[i]) fail(where, "reserved bytes 9 to 15 are not zero");
    for (int channel = 0; channel < dso::kChannels; ++channel)
      std::memcpy(block.samples[channel], record + 16 + 8 * channel, 8);
    if (n > 0 && block.index != ((blocks[n - 1].index + 1) & kBlockMask))
      fail(where, "block index does not follow the previous one");
  }
  return blocks;
}

// Decimal or 0x hex
bool parse_unsigned(const std::string& text, uint64_t& value) {
  std::string digits = text;
  int base = 10;
  if (digits.size() > 2 && digits[0] == '0' && (digits[1] == 'x' || digits[1] == 'X')) {
    base = 16;
    digits = digits.substr(2);
  }
  if (digits.empty()) return false;
  for (char c : digits)
    if (!(base == 16 ? std::isxdigit(static_cast<unsigned char>(c)) : std::isdigit(static_cast<unsigned char>(c))))
      return false;
  errno = 0;
  value = std::strtoull(digits.c_str(), nullptr, base);
  return errno != ERANGE;
}

// As parse_unsigned, with a minus sign allowed when `allow_negative`
bool parse_number(const std::string& text, bool allow_negative, int64_t& value) {
  bool negative = !text.empty() && text[0] == '-';
  if (negative && !allow_negative) return false;
  uint64_t magnitude;
  if (!parse_unsigned(negative ? text.substr(1) : text, magnitude)) return false;
  if (magnitude > (uint64_t(1) << 62)) return false;
  value = negative ? -int64_t(magnitude) : int64_t(magnitude);
  return true;
}

std::vector<std::string> split_line(std::string line) {
  size_t hash = line.find('#');
  if (hash != std::string::npos) line.erase(hash);
  std::istringstream stream(line);
  std::vector<std::string> tokens;
  for (std::string token; stream >> token;) tokens.push_back(token);
  return tokens;
}

struct FieldRange {
  int64_t low;
  int64_t high;
  bool is_signed;  // a negative value is taken as two's complement of 16 bits
};

bool channel_field(uint8_t field, bool sequence_option, FieldRange& range) {
  using dso::Field;
  if (field >= uint8_t(Field::PatValue) && field < uint8_t(Field::PatMask) + 16) {
    range = {0, 0x1FF, false};
    return true;
  }
  switch (Field(field)) {
    case Field::Offset: range = {0, 0xFF, false}; return true;
    case Field::Gain: range = {0, 0xFFFF, false}; return true;
    case Field::Tap0:
    case Field::Tap1:
    case Field::Threshold: range = {-0x8000, 0xFFFF, true}; return true;
    case Field::Hysteresis: range = {0, 0xFFFF, false}; return true;
    case Field::CorrBank: range = {0, 1, false}; return true;
    case Field::Period: range = {int64_t(3) << 20, int64_t(512) << 20, false}; return true;
    case Field::Kp: range = {0, 15, false}; return true;
    case Field::Ki: range = {0, 31, false}; return true;
    case Field::Invert: range = {0, 1, false}; return true;
    case Field::LockCount: range = {1, 15, false}; return true;
    case Field::Mode: range = {0, sequence_option ? 7 : 6, false}; return true;
    case Field::EdgePol: range = {0, 3, false}; return true;
    case Field::LevelTime: range = {0, 0xFFFFF, false}; return true;
    case Field::LevelPol: range = {0, 1, false}; return true;
    case Field::Holdoff: range = {0, 0xFFFFFF, false}; return true;
    case Field::PatLength: range = {1, 16, false}; return true;
    case Field::SeqALength:
    case Field::SeqBLength: range = {1, 8, false}; return true;
    case Field::SeqLimitKind: range = {0, 1, false}; return true;
    case Field::SeqLimit: range = {1, 0xFFFFFFF, false}; return true;
    default: return false;
  }
}

bool system_field(uint8_t field, FieldRange& range) {
  switch (dso::Field(field)) {
    case dso::Field::Pre: range = {0, 65536, false}; return true;
    case dso::Field::Length: range = {1, 65536, false}; return true;
    case dso::Field::Sources: range = {0, 15, false}; return true;
    default: return false;
  }
}

// Position of a sample index inside the run, or -1 when outside it
int64_t block_offset(const std::vector<Block>& blocks, uint64_t index) {
  uint64_t offset = ((index >> 3) - blocks.front().index) & kBlockMask;
  return offset < blocks.size() ? int64_t(offset) : -1;
}

std::vector<dso::Event> read_events(const std::string& path, const std::vector<Block>& blocks,
                                    bool sequence_option) {
  std::ifstream file(path);
  if (!file) fail(path, "cannot open");
  const std::map<std::string, dso::Kind> kinds = {
      {"SET", dso::Kind::Set},     {"INVALID", dso::Kind::Invalid}, {"VALID", dso::Kind::Valid},
      {"ARM", dso::Kind::Arm},     {"FORCE", dso::Kind::Force},
  };

  std::vector<dso::Event> events;
  std::map<std::pair<int64_t, int>, dso::Kind> transitions;
  std::string line;
  for (int number = 1; std::getline(file, line); ++number) {
    std::vector<std::string> tokens = split_line(line);
    if (tokens.empty()) continue;
    std::string where = path + ":" + std::to_string(number);
    if (tokens.size() != 5) fail(where, "expected INDEX CHANNEL KIND FIELD VALUE");

    uint64_t index;
    int64_t channel, field, value;
    if (!parse_unsigned(tokens[0], index)) fail(where, "bad index '" + tokens[0] + "'");
    if (!parse_number(tokens[1], false, channel) || channel > dso::kSystem)
      fail(where, "channel must be 0 to 4");
    auto kind = kinds.find(tokens[2]);
    if (kind == kinds.end()) fail(where, "kind must be SET, INVALID, VALID, ARM or FORCE");
    if (!parse_number(tokens[3], false, field) || field > 0xFF) fail(where, "bad field '" + tokens[3] + "'");

    if (index & 7) fail(where, "index is not a block start");
    int64_t offset = block_offset(blocks, index);
    if (offset < 0) fail(where, "index lies outside the blocks file");

    dso::Kind event_kind = kind->second;
    FieldRange range{0, 0xFFFFFFFF, false};
    if (event_kind == dso::Kind::Set) {
      bool known = channel == dso::kSystem ? system_field(uint8_t(field), range)
                                           : channel_field(uint8_t(field), sequence_option, range);
      if (!known) fail(where, "field " + tokens[3] + " is not a setting of channel " + tokens[1]);
    }
    if (!parse_number(tokens[4], range.is_signed, value) || value < range.low || value > range.high)
      fail(where, "value '" + tokens[4] + "' out of range for this field");
    if (range.is_signed && value < 0) value += 0x10000;

    if ((event_kind == dso::Kind::Arm || event_kind == dso::Kind::Force) && channel != dso::kSystem)
      fail(where, "ARM and FORCE belong to channel 4");
    if ((event_kind == dso::Kind::Invalid || event_kind == dso::Kind::Valid) && channel == dso::kSystem)
      fail(where, "INVALID and VALID need a channel 0 to 3");

    if (event_kind == dso::Kind::Invalid || event_kind == dso::Kind::Valid) {
      bool expect_valid = event_kind == dso::Kind::Valid;
      bool now = blocks[size_t(offset)].mask >> channel & 1;
      if (now != expect_valid) fail(where, tokens[2] + " disagrees with the valid mask of its block");
      if (offset > 0 && (blocks[size_t(offset) - 1].mask >> channel & 1) == expect_valid)
        fail(where, tokens[2] + " is not a change of the valid mask");
      transitions[{offset, int(channel)}] = event_kind;
      continue;
    }

    events.push_back(dso::Event{index, uint8_t(channel), event_kind, uint8_t(field), uint32_t(value)});
  }

  // Every change of the valid mask needs its event
  for (size_t n = 1; n < blocks.size(); ++n) {
    for (int channel = 0; channel < dso::kChannels; ++channel) {
      bool before = blocks[n - 1].mask >> channel & 1;
      bool now = blocks[n].mask >> channel & 1;
      if (before != now && !transitions.count({int64_t(n), channel})) {
        char text[160];
        std::snprintf(text, sizeof text, "channel %d goes %s at index 0x%" PRIx64 " with no %s event", channel,
                      now ? "valid" : "invalid", blocks[n].index * 8, now ? "VALID" : "INVALID");
        fail(path, text);
      }
    }
  }
  return events;
}

void read_tables(const std::string& path, dso::System& system) {
  std::ifstream file(path);
  if (!file) fail(path, "cannot open");
  const int64_t limits[5] = {dso::kChannels - 1, 1, 1, 255, 255};
  std::string line;
  for (int number = 1; std::getline(file, line); ++number) {
    std::vector<std::string> tokens = split_line(line);
    if (tokens.empty()) continue;
    std::string where = path + ":" + std::to_string(number);
    if (tokens.size() != 5) fail(where, "expected CHANNEL BANK POLARITY RAW VALUE");
    int64_t numbers[5];
    for (int i = 0; i < 5; ++i)
      if (!parse_number(tokens[i], false, numbers[i]) || numbers[i] > limits[i])
        fail(where, "value '" + tokens[i] + "' out of range");
    system.write_table(int(numbers[0]), int(numbers[1]), int(numbers[2]), int(numbers[3]),
                       uint8_t(numbers[4]));
  }
}

void write_records(FILE* out, const dso::System& system) {
  for (int channel = 0; channel < dso::kChannels; ++channel) {
    for (const auto& edge : system.edges(channel))
      std::fprintf(out, "EDGE %d %" PRIu64 " %u %u %d %u %u %08" PRIx32 "\n", channel, edge.block, edge.slot,
                   edge.pos, int(edge.rising), edge.raw, edge.corr, edge.time);
    for (const auto& bit : system.bits(channel))
      std::fprintf(out, "BIT %d %" PRIu64 " %u %d %08" PRIx32 " %08" PRIx32 "\n", channel, bit.block, bit.slot,
                   int(bit.value), bit.start, bit.stop);
    for (const auto& symbol : system.symbols(channel))
      std::fprintf(out, "SYM %d %" PRIu64 " %03x %d %02x %d %d %08" PRIx32 " %08" PRIx32 "\n", channel,
                   symbol.block, symbol.code, int(symbol.k), symbol.data, int(symbol.code_err),
                   int(symbol.disp_err), symbol.start, symbol.stop);
    for (const auto& event : system.qualified(channel))
      std::fprintf(out, "QUAL %d %" PRIu64 " %d %016" PRIx64 " %02x %d %" PRIu32 "\n", channel, event.block,
                   int(event.mode), event.index, event.frac, int(event.held), event.distance);
  }
  for (const auto& trigger : system.triggers())
    std::fprintf(out, "TRIG %" PRIu64 " %u %d %016" PRIx64 " %02x %" PRIu32 "\n", trigger.release_block,
                 trigger.source, int(trigger.mode), trigger.index, trigger.frac, trigger.distance);
}

// Synthetic 125 Mb/s link on every channel, with an invalid stretch on channel 2
std::vector<int> carry_bits() {
  const uint16_t sequence[] = {0x1BC, 0x0B5, 0x1BC, 0x04A, 0x041, 0x1BC, 0x000, 0x0FF, 0x1BC, 0x0F1, 0x1FC, 0x0EB};
  std::vector<int> bits;
  dso::Disparity rd = dso::Disparity::Minus;
  for (int repeat = 0; repeat < 8; ++repeat)
    for (uint16_t value : sequence) {
      dso::Encoded encoded = dso::encode_8b10b(value, rd);
      rd = encoded.next;
      for (int i = 9; i >= 0; --i) bits.push_back(encoded.code >> i & 1);
    }
  return bits;
}

void carry_samples(const std::vector<int>& bits, int block, uint8_t samples[dso::kChannels][8],
                   bool valid[dso::kChannels]) {
  auto bit_at = [&](int bit) { return bit >= 0 && bit < int(bits.size()) ? bits[size_t(bit)] : 0; };
  for (int channel = 0; channel < dso::kChannels; ++channel) {
    valid[channel] = !(channel == 2 && block >= 150 && block < 154);
    for (int i = 0; i < 8; ++i) {
      double time = block * 8 + i - 1.37 - 0.29 * channel;
      int bit = int(std::floor(time / 4.0));
      double into = time - 4.0 * bit;
      double level = bit_at(bit) ? 216.0 : 40.0;
      double before = bit_at(bit - 1) ? 216.0 : 40.0;
      if (into < 1.0) level = before + (level - before) * into;
      samples[channel][i] = uint8_t(std::lround(level));
    }
  }
}

void post_set(dso::System& system, uint64_t index, uint8_t channel, dso::Field field, uint32_t value) {
  system.post({index, channel, dso::Kind::Set, uint8_t(field), value});
}

void post_entry(dso::System& system, uint64_t index, uint8_t channel, dso::Field first, int entry, uint32_t value) {
  system.post({index, channel, dso::Kind::Set, uint8_t(int(first) + entry), value});
}

// Records of the synthetic run, with blocks and times taken relative to its start. The
// sequence run puts channels 0 and 2 in sequence mode, with the time and the count limit,
// and lets only them trigger the first arm.
std::vector<std::string> carry_run(uint64_t start, bool sequence) {
  dso::System system;
  const uint64_t index = start * 8;
  const uint8_t modes[2][dso::kChannels] = {{1, 5, 4, 6}, {7, 5, 7, 6}};
  for (uint8_t channel = 0; channel < dso::kChannels; ++channel) {
    post_set(system, index, channel, dso::Field::Threshold, 2048);
    post_set(system, index, channel, dso::Field::Mode, modes[sequence][channel]);
  }
  post_set(system, index, 1, dso::Field::Holdoff, 40);
  post_set(system, index, 3, dso::Field::LevelTime, 6);
  post_set(system, index, dso::kSystem, dso::Field::Pre, 64);

  if (sequence) {
    // K28.5 D21.5, then D0.0 D31.7 six symbols (240 samples) later
    const uint16_t time_pattern[4] = {0x1BC, 0x0B5, 0x000, 0x0FF};
    for (int entry = 0; entry < 2; ++entry) {
      post_entry(system, index, 0, dso::Field::PatValue, entry, time_pattern[entry]);
      post_entry(system, index, 0, dso::Field::PatValue, 8 + entry, time_pattern[2 + entry]);
    }
    post_set(system, index, 0, dso::Field::SeqALength, 2);
    post_set(system, index, 0, dso::Field::SeqBLength, 2);
    post_set(system, index, 0, dso::Field::SeqLimit, 241);

    // D10.2, then K28.7 D11.7 eight symbols later
    post_entry(system, index, 2, dso::Field::PatValue, 0, 0x04A);
    post_entry(system, index, 2, dso::Field::PatValue, 8, 0x1FC);
    post_entry(system, index, 2, dso::Field::PatValue, 9, 0x0EB);
    post_set(system, index, 2, dso::Field::SeqBLength, 2);
    post_set(system, index, 2, dso::Field::SeqLimitKind, 1);
    post_set(system, index, 2, dso::Field::SeqLimit, 8);
    post_set(system, index, dso::kSystem, dso::Field::Sources, 0x5);
  }
  system.post({index + 80, dso::kSystem, dso::Kind::Arm, 0, 0});
  system.post({index + 800, 0, dso::Kind::Set, uint8_t(dso::Field::Offset), 3});
  system.post({index + 1600, dso::kSystem, dso::Kind::Arm, 0, 0});
  system.post({index + 1600, dso::kSystem, dso::Kind::Set, uint8_t(dso::Field::Sources), 0});
  system.post({index + 1680, dso::kSystem, dso::Kind::Force, 0, 0});

  const uint64_t block_base = start;
  const uint32_t short_base = uint32_t(index << 8);
  auto block_of = [&](uint64_t block) { return (block - block_base) & kBlockMask; };
  const std::vector<int> bits = carry_bits();
  std::vector<std::string> lines;
  char text[200];
  for (int block = 0; block < 400; ++block) {
    uint8_t samples[dso::kChannels][8];
    bool valid[dso::kChannels];
    carry_samples(bits, block, samples, valid);
    system.step((start + uint64_t(block)) & kBlockMask, samples, valid);

    for (int channel = 0; channel < dso::kChannels; ++channel) {
      for (const auto& edge : system.edges(channel)) {
        std::snprintf(text, sizeof text, "EDGE %d %" PRIu64 " %u %u %d %u %u %08" PRIx32, channel,
                      block_of(edge.block), edge.slot, edge.pos, int(edge.rising), edge.raw, edge.corr,
                      uint32_t(edge.time - short_base));
        lines.push_back(text);
      }
      for (const auto& bit : system.bits(channel)) {
        std::snprintf(text, sizeof text, "BIT %d %" PRIu64 " %u %d %08" PRIx32 " %08" PRIx32, channel,
                      block_of(bit.block), bit.slot, int(bit.value), uint32_t(bit.start - short_base),
                      uint32_t(bit.stop - short_base));
        lines.push_back(text);
      }
      for (const auto& symbol : system.symbols(channel)) {
        std::snprintf(text, sizeof text, "SYM %d %" PRIu64 " %03x %d %d %d %08" PRIx32 " %08" PRIx32, channel,
                      block_of(symbol.block), symbol.code, int(symbol.code_err), int(symbol.disp_err),
                      symbol.data, uint32_t(symbol.start - short_base), uint32_t(symbol.stop - short_base));
        lines.push_back(text);
      }
      for (const auto& event : system.qualified(channel)) {
        std::snprintf(text, sizeof text, "QUAL %d %" PRIu64 " %d %016" PRIx64 " %02x %d %" PRIu32, channel,
                      block_of(event.block), int(event.mode), event.index - index, event.frac, int(event.held),
                      event.distance);
        lines.push_back(text);
      }
    }
    for (const auto& trigger : system.triggers()) {
      std::snprintf(text, sizeof text, "TRIG %" PRIu64 " %u %d %016" PRIx64 " %02x %" PRIu32,
                    block_of(trigger.release_block), trigger.source, int(trigger.mode), trigger.index - index,
                    trigger.frac, trigger.distance);
      lines.push_back(text);
    }
    system.clear_outputs();
  }
  for (int channel = 0; channel < dso::kChannels; ++channel) {
    const dso::ChannelCounters& count = system.counters(channel);
    std::snprintf(text, sizeof text, "COUNT %d %" PRIu64 " %" PRIu64 " %" PRIu64 " %" PRIu64 " %" PRIu64 " %" PRIu64,
                  channel, count.edge_overflow, count.matches, count.dropped, count.code_errors, count.disp_errors,
                  count.a_matches);
    lines.push_back(text);
  }
  return lines;
}

int self_test() {
  const char* problem = dso::check_8b10b_tables();
  if (*problem) {
    std::fprintf(stderr, "dsomodel: 8b/10b tables: %s\n", problem);
    return 1;
  }
  std::printf("dsomodel: 8b/10b tables pass\n");

  for (bool sequence : {false, true}) {
    const char* name = sequence ? "sequence run" : "synthetic run";

    // The run must reach every stage before the carry comparison means anything
    std::vector<std::string> reference = carry_run(0, sequence);
    size_t counts[5] = {};
    const char* kinds[5] = {"EDGE", "BIT", "SYM", "QUAL", "TRIG"};
    for (const std::string& line : reference)
      for (int kind = 0; kind < 5; ++kind)
        if (line.compare(0, std::strlen(kinds[kind]), kinds[kind]) == 0) ++counts[kind];
    std::printf("dsomodel: %s: %zu edges, %zu bits, %zu symbols, %zu qualified, %zu triggers\n", name, counts[0],
                counts[1], counts[2], counts[3], counts[4]);
    if (counts[2] < 100 || counts[3] < 10 || counts[4] < 2) {
      std::fprintf(stderr, "dsomodel: %s produced too few symbols, events or triggers\n", name);
      return 1;
    }

    // Both sequence channels must fire, and the first trigger must be theirs
    if (sequence) {
      size_t fired[2] = {};
      bool triggered = false;
      for (const std::string& line : reference) {
        int channel, mode;
        unsigned source;
        if (std::sscanf(line.c_str(), "QUAL %d %*u %d", &channel, &mode) == 2 && mode == 7) ++fired[channel / 2];
        if (std::sscanf(line.c_str(), "TRIG %*u %u %d", &source, &mode) == 2 && mode == 7) triggered = true;
      }
      std::printf("dsomodel: %s: %zu sequence events on channel 0, %zu on channel 2\n", name, fired[0], fired[1]);
      if (fired[0] < 3 || fired[1] < 3 || !triggered) {
        std::fprintf(stderr, "dsomodel: %s gave too few sequence events or no sequence trigger\n", name);
        return 1;
      }
    }

    // Start just below the carries of 2^24, 2^32 and 2^64 samples
    const uint64_t starts[] = {(uint64_t(1) << 21) - 37, (uint64_t(1) << 29) - 101, (uint64_t(1) << 61) - 150,
                               (uint64_t(1) << 61) - 3};
    for (uint64_t start : starts) {
      std::vector<std::string> lines = carry_run(start, sequence);
      for (size_t n = 0; n < std::max(lines.size(), reference.size()); ++n) {
        const std::string& got = n < lines.size() ? lines[n] : "(none)";
        const std::string& want = n < reference.size() ? reference[n] : "(none)";
        if (got != want) {
          std::fprintf(stderr, "dsomodel: %s from block 0x%" PRIx64 " differs at record %zu:\n  %s\nfrom block 0:\n  %s\n",
                       name, start, n, got.c_str(), want.c_str());
          return 1;
        }
      }
      std::printf("dsomodel: %s from block 0x%" PRIx64 " matches the run from block 0\n", name, start);
    }
  }
  return 0;
}

void usage() {
  std::fprintf(stderr,
               "usage: dsomodel --blocks FILE --events FILE --out FILE [--tables FILE] [--no-sequence-option]\n"
               "       dsomodel --self-test\n");
}

}  // namespace

int main(int argc, char** argv) {
  std::string blocks_path, events_path, out_path, tables_path;
  bool sequence_option = true;
  for (int i = 1; i < argc; ++i) {
    std::string option = argv[i];
    if (option == "--self-test" && argc == 2) return self_test();
    if (option == "--no-sequence-option") {
      sequence_option = false;
      continue;
    }
    if (i + 1 >= argc) {
      usage();
      return 2;
    }
    if (option == "--blocks") blocks_path = argv[++i];
    else if (option == "--events") events_path = argv[++i];
    else if (option == "--out") out_path = argv[++i];
    else if (option == "--tables") tables_path = argv[++i];
    else {
      usage();
      return 2;
    }
  }
  if (blocks_path.empty() || events_path.empty() || out_path.empty()) {
    usage();
    return 2;
  }

  try {
    std::vector<Block> blocks = read_blocks(blocks_path);
    std::vector<dso::Event> events = read_events(events_path, blocks, sequence_option);

    dso::System system(sequence_option);
    if (!tables_path.empty()) read_tables(tables_path, system);
    for (const dso::Event& event : events) system.post(event);

    FILE* out = std::fopen(out_path.c_str(), "w");
    if (!out) fail(out_path, "cannot create");
    for (const Block& block : blocks) {
      bool valid[dso::kChannels];
      for (int channel = 0; channel < dso::kChannels; ++channel) valid[channel] = block.mask >> channel & 1;
      system.step(block.index, block.samples, valid);
      write_records(out, system);
      system.clear_outputs();
    }
    for (int channel = 0; channel < dso::kChannels; ++channel) {
      const dso::ChannelCounters& count = system.counters(channel);
      std::fprintf(out, "COUNT %d %" PRIu64 " %" PRIu64 " %" PRIu64 " %" PRIu64 " %" PRIu64 " %" PRIu64 "\n", channel,
                   count.edge_overflow, count.matches, count.dropped, count.code_errors, count.disp_errors,
                   count.a_matches);
    }
    std::fprintf(out, "ARMED %d\n", int(system.armed()));
    if (std::fclose(out) != 0) fail(out_path, "write failed");
  } catch (const InputError& error) {
    std::fprintf(stderr, "dsomodel: %s\n", error.what());
    return 1;
  }
  return 0;
}
