// Top-level testbench: case scripts, link source, bit-exact reference and comparison
#include <algorithm>
#include <array>
#include <chrono>
#include <condition_variable>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <iterator>
#include <map>
#include <memory>
#include <mutex>
#include <set>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <unordered_map>
#include <vector>

#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "dso_model.h"
#include "link.h"
#include "tb_net.h"
#include "verilated.h"

namespace {

constexpr int kChannels = 4;
constexpr uint64_t kBlockMask = (uint64_t(1) << 61) - 1;
constexpr int kRingWords = 8192;
int model_lag = 96;                  // trigger clocks between the RTL and the reference
constexpr int kResetMargin = 40;     // blocks before a trigger reset that are still compared
constexpr int kMaxReports = 8;       // difference lines printed per stream
constexpr double kLeaseMillisecondUs = 100;   // MS_CYCLES of tb_top.sv at 8 ns
constexpr int kDecisionLag = 30;     // chain index at the decision tap minus the decided block
constexpr int kModeSequence = 7;
constexpr int kKindSequence = 9;

// Built with SEQUENCE_OPTION = 0 in dso_top, the image without the sequence option
#ifdef TB_NO_SEQUENCE_OPTION
constexpr bool kSequenceOption = false;
#else
constexpr bool kSequenceOption = true;
#endif

// Commands of the SystemVerilog command loop (tb_top.sv)
enum Op {
  kOpEnd = 0, kOpWrite = 1, kOpRead = 2, kOpWaitNs = 3, kOpWaitTrig = 4, kOpPowerUp = 5,
  kOpStopAdc = 6, kOpStopRef = 7, kOpWaitReset = 8, kOpSetIndex = 9,
  kOpPowerOff = 11, kOpSyncSkew = 12, kOpWaitEth = 13, kOpOscPpm = 14, kOpPhySkip = 15, kOpRxcStop = 16,
  kOpOscStop = 17, kOpPhyEvent = 18, kOpFlashHold = 19, kOpFlashLimit = 20, kOpFlashCut = 21,
  kOpJtagTapReset = 22, kOpWaitCtrl = 23, kOpAccessStopRef = 24
};

// Register map
constexpr uint32_t kGlobalScratch = 0x0003;
constexpr uint32_t kGlobalSoftReset = 0x0004;
constexpr uint32_t kGlobalCapability = 0x000B;
constexpr uint32_t kTrigControl = 0x0100;
constexpr uint32_t kTrigPre = 0x0102;
constexpr uint32_t kTrigLength = 0x0103;
constexpr uint32_t kTrigSources = 0x0104;
constexpr uint32_t kTrigRecord = 0x0108;
constexpr uint32_t kEventStatus = 0x0110;
constexpr uint32_t kEventHead = 0x0111;
constexpr uint32_t kEventPop = 0x0115;
constexpr uint32_t kSdramId = 0x3000;
constexpr uint32_t kSegStatus = 0x3001;
constexpr uint32_t kSegControl = 0x3002;
constexpr uint32_t kSegClear = 0x3003;
constexpr uint32_t kSlotCount = 0x3004;
constexpr uint32_t kSlotsUsed = 0x3005;
constexpr uint32_t kSlotStride = 0x3006;
constexpr uint32_t kOverwrite = 0x3007;
constexpr uint32_t kLeaseTimeout = 0x3008;
constexpr uint32_t kSegments = 0x3010;
constexpr uint32_t kLeaseTimeouts = 0x3012;
constexpr uint32_t kSegDropped = 0x3013;
constexpr uint32_t kReadWaitMax = 0x3016;
constexpr uint32_t kNetId = 0x4000;
constexpr uint32_t kNetStatus = 0x4001;
constexpr uint32_t kMacHigh = 0x4002;
constexpr uint32_t kMacLow = 0x4003;
constexpr uint32_t kIpAddress = 0x4004;
constexpr uint32_t kUdpPort = 0x4005;
constexpr uint32_t kFramePayload = 0x4006;
constexpr uint32_t kRxFcsErrors = 0x4009;
constexpr uint32_t kRxDropped = 0x400A;
constexpr uint32_t kParserDropped = 0x400B;
constexpr uint32_t kMdioStatus = 0x5101;
constexpr uint32_t kMdioCommand = 0x5102;
constexpr uint32_t kMdioData = 0x5103;
constexpr uint32_t kPhyIrq = 0x5105;
constexpr uint32_t kFlashStatus = 0x5001;
uint32_t channel_register(int channel, int field) { return 0x1000 + 0x400 * channel + field; }
uint32_t adc_register(int channel, int offset) { return 0x2000 + 0x100 * channel + offset; }
constexpr int kFieldMatches = 0x51;
constexpr int kFieldAMatches = 0x56;

// Failures

struct Failures {
  int count = 0;
  std::vector<std::string> first_lines;
};
Failures failures;
uint64_t sim_time_ps = 0;

// Planted wrong expectations (--plant NAME,NAME), to see each check fail once
std::string plant;
bool planted(const char* name) { return ("," + plant + ",").find("," + std::string(name) + ",") != std::string::npos; }

void fail(const char* format, ...) {
  char text[600];
  va_list args;
  va_start(args, format);
  std::vsnprintf(text, sizeof text, format, args);
  va_end(args);
  failures.count++;
  std::printf("FAIL %.3f us: %s\n", sim_time_ps * 1e-6, text);
  std::fflush(stdout);
}

void note(const char* format, ...) {
  char text[600];
  va_list args;
  va_start(args, format);
  std::vsnprintf(text, sizeof text, format, args);
  va_end(args);
  std::printf("%9.3f us  %s\n", sim_time_ps * 1e-6, text);
  std::fflush(stdout);
}

// Record streams. Each record is keyed by its data block, and RTL and
// reference records of one block are compared as ordered lists.

struct Record {
  uint64_t block;
  std::string text;
};

struct Stream {
  std::string name;
  std::deque<Record> rtl;
  std::deque<Record> model;
  uint64_t compared = 0;
  int differences = 0;

  // Compares every block up to and including limit. Block numbers wrap at
  // 2^61, so they are ordered by their distance below the limit.
  void compare(uint64_t limit) {
    uint64_t base = (limit - (uint64_t(1) << 59)) & kBlockMask;
    auto key = [base](uint64_t block) { return (block - base) & kBlockMask; };
    uint64_t last = key(limit);
    while (true) {
      bool rtl_due = !rtl.empty() && key(rtl.front().block) <= last;
      bool model_due = !model.empty() && key(model.front().block) <= last;
      if (!rtl_due && !model_due) return;
      uint64_t block = !rtl_due ? model.front().block
                     : !model_due ? rtl.front().block
                     : key(rtl.front().block) <= key(model.front().block) ? rtl.front().block : model.front().block;
      std::vector<std::string> left, right;
      while (!rtl.empty() && rtl.front().block == block) { left.push_back(rtl.front().text); rtl.pop_front(); }
      while (!model.empty() && model.front().block == block) { right.push_back(model.front().text); model.pop_front(); }
      compared += std::max(left.size(), right.size());
      if (left != right) {
        differences++;
        if (differences <= kMaxReports) {
          std::string a, b;
          for (auto& text : left) a += " [" + text + "]";
          for (auto& text : right) b += " [" + text + "]";
          if (a.empty()) a = " none";
          if (b.empty()) b = " none";
          fail("%s differs at block %llu: RTL%s, model%s", name.c_str(), (unsigned long long)block, a.c_str(),
               b.c_str());
          if (differences == 1 && failures.first_lines.size() < 16)
            failures.first_lines.push_back(name + " at block " + std::to_string(block));
        }
      }
    }
  }

  void drop() {
    rtl.clear();
    model.clear();
  }

  // Records of one side arrive in block order except for counters, whose
  // sources lie at different depths of the chain, so they are placed by block
  static void place(std::deque<Record>& list, Record record) {
    auto later = [](uint64_t a, uint64_t b) { return int64_t(((a - b) & kBlockMask) << 3) > 0; };
    auto position = list.end();
    while (position != list.begin() && later(std::prev(position)->block, record.block)) --position;
    list.insert(position, std::move(record));
  }
  void add_rtl(Record record) { place(rtl, std::move(record)); }
  void add_model(Record record) { place(model, std::move(record)); }
};

std::string format(const char* pattern, ...) {
  char text[300];
  va_list args;
  va_start(args, pattern);
  std::vsnprintf(text, sizeof text, pattern, args);
  va_end(args);
  return text;
}

// Link source of the ADC models. Outside traffic every ADC sends a hash of its
// sample number, which never repeats, so the sample latency can be found.

struct Source {
  std::unique_ptr<linkgen::Generator> generator;
  bool traffic = false;
  int64_t traffic_base = 0;   // ADC sample that carries record sample 0
  std::array<std::vector<uint8_t>, kChannels> sent;  // by ADC sample number
  int64_t newest = 0;

  static uint8_t hash(int channel, int64_t sample) {
    uint64_t mixed = uint64_t(sample) * 0x9E3779B97F4A7C15ull + uint64_t(channel + 1) * 0xBF58476D1CE4E5B9ull;
    mixed ^= mixed >> 29;
    mixed *= 0x94D049BB133111EBull;
    return uint8_t(mixed >> 40);
  }

  // Square wave with linear ramps, the same on every channel up to a delay
  bool square = false;
  int64_t square_base = 0, square_period = 0, square_ramp = 8;
  int square_low = 28, square_high = 228;
  std::array<int64_t, kChannels> square_delay{};

  uint8_t square_value(int channel, int64_t sample) const {
    int64_t t = sample - square_base - square_delay[channel];
    if (t < 0) return uint8_t(square_low);
    t %= square_period;
    int64_t half = square_period / 2;
    int64_t span = square_high - square_low;
    if (t < square_ramp) return uint8_t(square_low + span * t / square_ramp);
    if (t < half) return uint8_t(square_high);
    if (t < half + square_ramp) return uint8_t(square_high - span * (t - half) / square_ramp);
    return uint8_t(square_low);
  }

  uint8_t value(int channel, int64_t sample) {
    uint8_t result;
    if (square && sample >= square_base - 64) {
      result = square_value(channel, sample);
    } else if (traffic && generator && sample >= traffic_base) {
      const auto& blocks = generator->blocks();
      uint64_t offset = uint64_t(sample - traffic_base) % (blocks.size() * 8);
      result = blocks[offset / 8].samples[channel][offset % 8];
    } else {
      result = hash(channel, sample);
    }
    if (sample >= 0) {
      auto& history = sent[channel];
      if (history.size() <= size_t(sample)) history.resize(size_t(sample) + 4096, 0);
      history[size_t(sample)] = result;
    }
    newest = std::max(newest, sample);
    return result;
  }

  bool known(int channel, int64_t sample) const {
    return sample >= 1 && size_t(sample) < sent[channel].size() && sample <= newest;
  }
};
Source source;

// Observations of one trigger clock

struct ClockInput {
  uint64_t index = 0;
  uint8_t samples[kChannels][8] = {};
  bool valid[kChannels] = {};
};

struct Accepted {
  uint64_t release;
  int source;
  int mode;
  uint64_t index;
  int frac;
  uint32_t pre;
  uint32_t length;
  size_t arm_event = 0, freeze_event = 0;           // positions in the event log
  std::array<size_t, 4> arm_symbol{}, freeze_symbol{};
  bool frozen_seen = false;
  int pattern_length = 1;                           // PAT_LENGTH of the source as last written
  uint32_t distance = 0;                            // from the SEQUENCE entry in sequence mode
  uint64_t run = 0;                                 // trigger resets before the acceptance
};

struct SymbolEntry {
  int code, k, data, code_err, disp_err;
  uint32_t start;
};

struct Checker {
  // Reference
  std::unique_ptr<dso::System> model;
  std::deque<ClockInput> pending;
  uint64_t model_next = 0;
  bool model_started = false;
  std::array<uint64_t, kChannels> last_qualified_block{};
  std::array<bool, kChannels> qualified_seen{};

  // Streams
  std::array<Stream, kChannels> edges, bits, symbols, qualified, matches, counters;
  std::array<dso::ChannelCounters, kChannels> counted{};
  Stream triggers;

  // This clock
  ClockInput now;
  std::array<int, kChannels> match_pulse{};
  std::array<uint64_t, kChannels> match_block{};
  bool in_reset = true;
  uint64_t chain_index = 0;
  uint64_t clocks = 0;
  uint64_t trigger_resets = 0;

  // Sample latency, in ps from the ADC sample to the trigger clock edge that
  // presents its block to the chains
  std::array<int64_t, kChannels> latency_ps{};
  std::array<int64_t, kChannels> index_offset{};   // sample index minus ADC sample number
  std::array<bool, kChannels> latency_known{};
  std::array<bool, kChannels> was_valid{};
  std::array<uint64_t, kChannels> valid_blocks{};
  std::array<uint64_t, kChannels> invalid_blocks{};
  std::array<int, kChannels> sample_faults{};
  bool latency_lock = false;   // set once every channel is trained

  // What entered the chains, for the ring check. A trigger reset restarts the sample index, so the
  // blocks of the run before it are kept apart for a record that is drained after the reset.
  using Entered = std::map<uint64_t, std::array<uint8_t, 9>>;
  std::array<Entered, kChannels> entered, entered_before;

  const Entered& entered_of(uint64_t run, int c) const {
    static const Entered none;
    return run == trigger_resets ? entered[c] : run + 1 == trigger_resets ? entered_before[c] : none;
  }

  // Triggers and rings
  std::vector<Accepted> accepted;
  int frozen = 0;
  std::deque<Accepted> ring_due;
  uint32_t armed_pre = 32768, armed_length = 65536;
  uint32_t current_pre = 32768, current_length = 65536;
  bool armed = false;

  // Event list as written in the trigger domain
  struct ListEntry {
    uint64_t index;
    int channel, kind, field;
    uint32_t value;
  };
  std::deque<ListEntry> written;
  std::vector<ListEntry> event_log;                 // every entry, never cleared
  size_t event_mark = 0;                            // start of the entries that expect_entries counts
  std::array<std::vector<SymbolEntry>, kChannels> symbol_log;
  size_t last_arm_event = 0;
  std::array<size_t, kChannels> last_arm_symbol{};
  int unchecked_records = 0;
  std::array<std::string, kChannels> last_decision;
  std::array<std::pair<uint64_t, int>, kChannels> first_decided{};   // index and fraction of last_decision
  uint64_t decisions_from = 0;   // sample index from which same_index looks at decisions
  std::array<int, kChannels> retrain_entries{};
  int drop_entries = 0;
  bool list_unread = false;   // the host leaves the event list full on purpose
  std::array<std::vector<std::pair<uint64_t, bool>>, kChannels> valid_seen, valid_listed;
  std::array<int, kChannels> pattern_length{1, 1, 1, 1};

  // Sequence mode. The RTL's qualified events carry no distance, so it is formed from the
  // channel's own A match pulses, and the accepted trigger's distance comes from its SEQUENCE
  // entry, written a few clocks after the acceptance.
  std::array<int, kChannels> seq_b_length{1, 1, 1, 1};
  std::array<uint64_t, kChannels> rtl_a_index{};
  std::array<bool, kChannels> rtl_a_seen{};
  std::array<uint64_t, kChannels> rtl_matches{}, rtl_a_matches{};
  struct PendingSequence {
    size_t accepted;
    uint64_t release, clocks;
    std::string text;
  };
  std::deque<PendingSequence> pending_sequence;
  bool sequence_entry_due = false;
  int decision_lag_faults = 0, release_faults = 0;
  std::array<uint64_t, 8> lag_checked{}, release_checked{};   // by mode

  // Observer of the reference's symbols for the sequence cases: A and B found with full masks
  // in the settings written, and every B after an A with the A-to-B distance in 1/256 sample
  struct SequenceSettings {
    int mode = 0, a_length = 1, b_length = 1;
    std::array<uint16_t, 16> value{};
  };
  struct Instance {
    uint64_t b_block;
    uint32_t a_end, b_end;
    int phase;                   // sample of A's end within its block
    int fired = -1;              // a mode 7 event of the reference at B's block, once decided
  };
  std::array<SequenceSettings, kChannels> seq_written{};
  std::array<std::deque<std::pair<uint16_t, bool>>, kChannels> observed;   // {K, data}, error
  std::array<bool, kChannels> observer_open{};
  std::array<int, kChannels> observer_count{};
  std::array<uint32_t, kChannels> observer_a_end{};
  std::array<std::vector<Instance>, kChannels> instances;
  std::array<std::set<uint64_t>, kChannels> sequence_blocks;   // reference's mode 7 events
  std::array<uint64_t, kChannels> candidates_counted{};         // last block counted
  uint64_t model_block = 0;

  void observe(int c, const dso::SymbolRecord& r) {
    const SequenceSettings& s = seq_written[size_t(c)];
    auto& history = observed[size_t(c)];
    history.push_front({uint16_t(r.k << 8 | r.data), r.code_err});
    if (history.size() > 8) history.pop_back();
    auto matches = [&](int length, int first) {
      if (int(history.size()) < length) return false;
      for (int i = 0; i < length; i++) {
        const auto& h = history[size_t(length - 1 - i)];
        if (h.second || h.first != s.value[size_t(first + i)]) return false;
      }
      return true;
    };
    if (observer_open[size_t(c)]) observer_count[size_t(c)]++;
    if (s.mode == kModeSequence && observer_open[size_t(c)] && observer_count[size_t(c)] >= s.b_length &&
        matches(s.b_length, 8)) {
      uint32_t a_end = observer_a_end[size_t(c)];
      instances[size_t(c)].push_back({r.block, a_end, r.stop, int((a_end >> 8) & 7)});
      observer_open[size_t(c)] = false;
    }
    if (s.mode == kModeSequence && matches(s.a_length, 0)) {
      observer_open[size_t(c)] = true;
      observer_count[size_t(c)] = 0;
      observer_a_end[size_t(c)] = r.stop;
    }
  }

  // Loop and aligner state of the reference, for the status flags of a segment header
  struct StatusChange {
    uint64_t block;
    bool acquired, locked;
  };
  std::array<std::vector<StatusChange>, kChannels> status_changes;
  std::array<bool, kChannels> model_acquired{}, model_locked{};
  std::array<std::deque<dso::SymbolRecord>, kChannels> model_symbols;

  void status_change(int c, uint64_t block, bool acquired, bool locked) {
    if (acquired == model_acquired[c] && locked == model_locked[c]) return;
    model_acquired[c] = acquired;
    model_locked[c] = locked;
    status_changes[c].push_back({block, acquired, locked});
  }

  Checker() {
    const char* names[] = {"edges", "bits", "symbols", "qualified events", "match count", "counters"};
    for (int c = 0; c < kChannels; c++) {
      std::array<Stream*, 6> list = {&edges[c], &bits[c], &symbols[c], &qualified[c], &matches[c], &counters[c]};
      for (int k = 0; k < 6; k++) list[k]->name = format("ch%d %s", c, names[k]);
    }
    triggers.name = "accepted triggers";
  }

  std::vector<Stream*> all_streams() {
    std::vector<Stream*> list;
    for (int c = 0; c < kChannels; c++)
      for (Stream* s : {&edges[c], &bits[c], &symbols[c], &qualified[c], &matches[c], &counters[c]}) list.push_back(s);
    list.push_back(&triggers);
    return list;
  }

  uint64_t full_block(uint32_t low) const {
    return (chain_index - ((chain_index - low) & 0x1FFFFF)) & kBlockMask;
  }

  // Input of the first reference run, in the files of the model's command line
  FILE* dump_blocks = nullptr;
  FILE* dump_events = nullptr;
  std::array<bool, kChannels> dump_valid{};
  bool dump_started = false;

  void dump(const ClockInput& input) {
    if (!dump_blocks) return;
    uint8_t record[48] = {};
    for (int i = 0; i < 8; i++) record[i] = uint8_t(input.index >> (8 * i));
    for (int c = 0; c < kChannels; c++) {
      record[8] |= uint8_t(input.valid[c]) << c;
      std::copy(input.samples[c], input.samples[c] + 8, record + 16 + 8 * c);
      if (dump_started ? input.valid[c] != dump_valid[c] : !input.valid[c])
        std::fprintf(dump_events, "%llu %d %s 0 0\n", (unsigned long long)(input.index * 8), c,
                     input.valid[c] ? "VALID" : "INVALID");
      dump_valid[c] = input.valid[c];
    }
    dump_started = true;
    std::fwrite(record, 1, sizeof record, dump_blocks);
  }

  void dump_event(const dso::Event& e) {
    if (!dump_events) return;
    const char* kind = e.kind == dso::Kind::Set ? "SET" : e.kind == dso::Kind::Arm ? "ARM" : "FORCE";
    std::fprintf(dump_events, "%llu %d %s 0x%02X %u\n", (unsigned long long)e.index, e.channel, kind, e.field, e.value);
  }

  void close_dump() {
    if (dump_blocks) std::fclose(dump_blocks);
    if (dump_events) std::fclose(dump_events);
    dump_blocks = dump_events = nullptr;
  }

  // Correction-table entries written by the host, loaded into every reference run
  struct TableEntry {
    int channel, bank, polarity, raw, value;
  };
  std::vector<TableEntry> tables;
  std::array<std::array<std::array<uint64_t, 256>, 2>, kChannels> raw_seen{};   // RTL edges by polarity and raw

  void new_model() {
    model = std::make_unique<dso::System>(kSequenceOption);
    for (const auto& t : tables) model->write_table(t.channel, t.bank, t.polarity, t.raw, uint8_t(t.value));
  }

  // Reference stepping
  void step_model(const ClockInput& input) {
    dump(input);
    if (!model) {
      new_model();
      model_started = false;
      qualified_seen.fill(false);
    }
    for (int c = 0; c < kChannels; c++)
      if (!input.valid[c]) status_change(c, input.index, false, false);
    try {
      model->step(input.index, input.samples, input.valid);
    } catch (const std::exception& error) {
      fail("reference refused block %llu: %s", (unsigned long long)input.index, error.what());
      return;
    }
    model_started = true;
    model_next = (input.index + 1) & kBlockMask;
    collect_model(input.index);
    uint64_t limit = (input.index - 31) & kBlockMask;
    for (Stream* s : all_streams()) s->compare(limit);
  }

  void collect_model(uint64_t step_block) {
    for (int c = 0; c < kChannels; c++) {
      // Overflows belong to the block before the step, drops to the block decided in it
      const dso::ChannelCounters& now = model->counters(c);
      if (now.edge_overflow != counted[c].edge_overflow)
        counters[c].add_model({(step_block - 1) & kBlockMask,
                                     format("edge overflow %llu", (unsigned long long)(now.edge_overflow - counted[c].edge_overflow))});
      if (now.dropped != counted[c].dropped)
        counters[c].add_model({(step_block - dso::kDecisionLatency) & kBlockMask,
                                     format("dropped %llu", (unsigned long long)(now.dropped - counted[c].dropped))});
      if (now.a_matches != counted[c].a_matches)
        counters[c].add_model({(step_block - dso::kDecisionLatency) & kBlockMask,
                               format("a match %llu", (unsigned long long)(now.a_matches - counted[c].a_matches))});
      counted[c] = now;
      for (const auto& e : model->edges(c))
        edges[c].add_model({e.block, format("slot %d pos %d %s raw %d corr %d time %08x", e.slot, e.pos,
                                                  e.rising ? "rise" : "fall", e.raw, e.corr, e.time)});
      if (!model->bits(c).empty() && !model_acquired[c]) status_change(c, model->bits(c).front().block, true, model_locked[c]);
      if (!model->symbols(c).empty() && !model_locked[c]) status_change(c, model->symbols(c).front().block, true, true);
      for (const auto& s : model->symbols(c)) {
        model_symbols[c].push_back(s);
        observe(c, s);
      }
      while (model_symbols[c].size() > 65536) model_symbols[c].pop_front();
      for (const auto& b : model->bits(c))
        bits[c].add_model({b.block, format("slot %d value %d start %08x stop %08x", b.slot, b.value ? 1 : 0,
                                                 b.start, b.stop)});
      for (const auto& s : model->symbols(c))
        symbols[c].add_model({s.block, format("code %03x k %d data %02x code_err %d disp_err %d start %08x stop %08x",
                                                    s.code, s.k ? 1 : 0, s.data, s.code_err ? 1 : 0,
                                                    s.disp_err ? 1 : 0, s.start, s.stop)});
      std::map<uint64_t, int> per_block;
      for (const auto& q : model->qualified(c)) {
        per_block[q.block]++;
        std::string text = format("mode %d index %016llx frac %02x held %d", int(q.mode), (unsigned long long)q.index,
                                  q.frac, q.held ? 1 : 0);
        if (int(q.mode) == kModeSequence) {
          text += format(" distance %u", q.distance);
          sequence_blocks[c].insert(q.block);
        }
        qualified[c].add_model({q.block, text});
      }
      // Instances are decided once the reference has stepped the decision of their B
      uint64_t decided = (step_block - dso::kDecisionLatency) & kBlockMask;
      for (auto& instance : instances[size_t(c)])
        if (instance.fired < 0 && int64_t(((decided - instance.b_block) & kBlockMask) << 3) >= 0)
          instance.fired = sequence_blocks[c].count(instance.b_block) ? 1 : 0;
      for (auto& [block, count] : per_block) matches[c].add_model({block, format("%d", count)});
    }
    for (const auto& t : model->triggers())
      triggers.add_model({t.release_block, format("source %d mode %d index %016llx frac %02x distance %u", t.source,
                                                  int(t.mode), (unsigned long long)t.index, t.frac, t.distance)});
    model_block = step_block;
    model->clear_outputs();
  }

  void post(const ListEntry& e) {
    if (!model) new_model();
    if (model_started && int64_t(e.index - model_next * 8) < 0)
      fail("event list entry for index %llu arrived after the reference stepped block %llu",
           (unsigned long long)e.index, (unsigned long long)model_next);
    dso::Event event{e.index, uint8_t(e.channel), dso::Kind(e.kind), uint8_t(e.field), e.value};
    model->post(event);
    dump_event(event);
  }

  // Every change of a channel's valid flag at the chain input must be in the
  // event list with the same index, and the list holds no other
  void compare_valid_changes(int c, uint64_t last_index) {
    std::multiset<std::pair<uint64_t, bool>> listed(valid_listed[c].begin(), valid_listed[c].end());
    int missing = 0;
    for (auto& change : valid_seen[c]) {
      if (change.first + 64 * 8 > last_index * 8) continue;
      auto found = listed.find(change);
      if (found == listed.end()) {
        missing++;
        if (missing <= 3)
          fail("ch%d: the chain input went %s at index %llu without a %s entry in the event list", c,
               change.second ? "valid" : "invalid", (unsigned long long)change.first,
               change.second ? "VALID" : "INVALID");
      } else {
        listed.erase(found);
      }
    }
    for (auto& extra : listed)
      if (extra.first + 64 * 8 <= last_index * 8)
        fail("ch%d: event list has %s at index %llu, but the chain input did not change there", c,
             extra.second ? "VALID" : "INVALID", (unsigned long long)extra.first);
  }

  // Trigger-domain reset: the pipelines are lost, so only blocks that had
  // left every stage before it are compared, and the reference restarts.
  void restart(uint64_t last_index) {
    while (!pending.empty() && pending.front().index + kResetMargin <= last_index) {
      step_model(pending.front());
      pending.pop_front();
    }
    uint64_t limit = (last_index - 31 - kResetMargin) & kBlockMask;
    for (Stream* s : all_streams()) {
      s->compare(limit);
      s->drop();
    }
    pending.clear();
    model.reset();
    for (int c = 0; c < kChannels; c++) {
      status_change(c, last_index, false, false);
      pattern_length[c] = 1;
      seq_b_length[c] = 1;
      seq_written[size_t(c)] = SequenceSettings{};
      observed[size_t(c)].clear();
      observer_open[size_t(c)] = false;
    }
    rtl_a_seen.fill(false);
    for (auto& blocks : sequence_blocks) blocks.clear();
    candidates_counted.fill(0);
    rtl_matches.fill(0);
    rtl_a_matches.fill(0);
    pending_sequence.clear();
    sequence_entry_due = false;
    counted.fill(dso::ChannelCounters{});
    close_dump();
    model_started = false;
    ring_due.clear();
    armed = false;
    trigger_resets++;
    entered_before = std::move(entered);
    for (auto& blocks : entered) blocks.clear();
    written.clear();
    for (int c = 0; c < kChannels; c++) {
      compare_valid_changes(c, last_index);
      valid_seen[c].clear();
      valid_listed[c].clear();
    }
  }
};
Checker checker;

// Handshake between the simulation and the script thread. Only one of them
// runs at a time.

struct Handshake {
  std::mutex mutex;
  std::condition_variable changed;
  bool script_turn = false;
  int op = kOpEnd, arg0 = 0, arg1 = 0, arg2 = 0;
  int err = 0;
  uint32_t data = 0;
};
Handshake handshake;

struct Result {
  bool err;
  uint32_t data;
};

Result call(int op, int arg0 = 0, int arg1 = 0, int arg2 = 0) {
  std::unique_lock<std::mutex> lock(handshake.mutex);
  handshake.op = op;
  handshake.arg0 = arg0;
  handshake.arg1 = arg1;
  handshake.arg2 = arg2;
  handshake.script_turn = false;
  handshake.changed.notify_all();
  if (op == kOpEnd) return {false, 0};
  handshake.changed.wait(lock, [] { return handshake.script_turn; });
  return {handshake.err != 0, handshake.data};
}

// Ethernet link partner and the host's view of the network. The DPI calls run
// in the simulation thread, the host commands in the script thread.

struct Network {
  net::Partner partner;
  net::Address host{0x020000000001ull, 0xC0A80101u, 40000};
  net::Address image{0x024B44534F00ull, 0xC0A8010Au, 50000};
  std::deque<net::Reply> replies;
  std::deque<net::DataFrame> frames;
  std::deque<net::Parsed> arp_replies, echo_replies;
  uint16_t ip_id = 1;
  uint64_t wake = 0;
  bool cut_allowed = false;   // an Ethernet reset may cut a frame on the wire
  uint64_t cut_frames = 0;
  uint64_t bad_frames = 0;
  uint64_t data_bytes = 0;

  void send(const net::Bytes& frame, bool bad_fcs = false, int error_at = -1) {
    net::Outgoing o;
    o.frame = frame;
    o.bad_fcs = bad_fcs;
    o.error_at = error_at;
    partner.queue.push_back(std::move(o));
  }

  void send_udp(const net::Bytes& datagram) { send(net::udp_frame(host, image, datagram, ip_id++)); }

  // IPv4 identification of the image's frames: one more with every IPv4
  // frame, from 1 after an Ethernet reset (which a system reset includes)
  uint16_t last_ip_id = 0;
  bool ip_id_restart = true;
  uint64_t ip_id_frames = 0;

  void check_ip_id(const net::Parsed& p) {
    uint16_t expected = ip_id_restart ? 1 : uint16_t(last_ip_id + 1);
    if (planted("ip_id") && ip_id_frames == 2) expected++;
    if (p.ip_id != expected)
      fail("IPv4 frame %llu from the image has identification %u, expected %u%s", (unsigned long long)ip_id_frames + 1,
           p.ip_id, expected, ip_id_restart ? " after an Ethernet reset" : "");
    last_ip_id = p.ip_id;
    ip_id_restart = false;
    ip_id_frames++;
  }

  // A change of the image's address: frames may come from the old one until
  // the first from the new one
  net::Address old_image;
  bool moving = false;

  bool from_image(const net::Address& a, bool arp) {
    auto same = [arp](const net::Address& x, const net::Address& y) {
      return x.mac == y.mac && x.ip == y.ip && (arp || x.port == y.port);
    };
    if (same(a, image)) {
      moving = false;
      return true;
    }
    return moving && same(a, old_image);
  }

  void received(net::Received& r) {
    wake++;
    for (auto& text : partner.faults) {
      if (cut_allowed) cut_frames++;
      else fail("transmit pins: %s", text.c_str());
    }
    partner.faults.clear();
    if (!r.fcs_ok) {
      if (cut_allowed) {
        cut_frames++;
      } else if (!r.inverted_fcs) {
        bad_frames++;
        fail("frame of %zu bytes from the image with a wrong FCS", r.frame.size());
      } else {
        // An underrun ends a data frame that took its identification
        net::Parsed p = net::parse(r.frame);
        if (p.kind != net::Parsed::kBad && p.kind != net::Parsed::kArpReply) check_ip_id(p);
      }
      return;
    }
    net::Parsed p = net::parse(r.frame);
    if (p.kind == net::Parsed::kBad) {
      bad_frames++;
      fail("frame from the image: %s", p.problem.c_str());
      return;
    }
    bool arp = p.kind == net::Parsed::kArpReply;
    if (arp) {
      p.src.ip = p.arp_sender_ip;
      if (p.arp_sender_mac != p.src.mac) fail("ARP reply from MAC %012llx names %012llx", (unsigned long long)p.src.mac,
                                              (unsigned long long)p.arp_sender_mac);
    }
    if (!from_image(p.src, arp || p.kind == net::Parsed::kEchoReply))
      fail("frame from MAC %012llx IP %08x port %u, expected %012llx %08x %u%s", (unsigned long long)p.src.mac,
           p.src.ip, p.src.port, (unsigned long long)image.mac, image.ip, image.port,
           moving ? " or the old address" : "");
    if (p.dst.mac != host.mac) fail("frame to MAC %012llx, expected the host %012llx", (unsigned long long)p.dst.mac,
                                    (unsigned long long)host.mac);
    if (arp) {
      arp_replies.push_back(p);
      return;
    }
    check_ip_id(p);
    if (p.dst.ip != host.ip) fail("IPv4 frame to %08x, expected the host %08x", p.dst.ip, host.ip);
    if (p.kind == net::Parsed::kEchoReply) {
      echo_replies.push_back(p);
      return;
    }
    if (p.dst.port != host.port) fail("UDP datagram to port %u, expected the host's %u", p.dst.port, host.port);
    std::string problem;
    if (p.kind == net::Parsed::kReply) {
      net::Reply reply = net::reply_of(p.payload, problem);
      reply.source = p.src;
      reply.time_ps = sim_time_ps;
      replies.push_back(std::move(reply));
    } else if (p.kind == net::Parsed::kData) {
      net::DataFrame d = net::data_of(p.payload, problem);
      d.time_ps = sim_time_ps;
      data_bytes += d.payload.size();
      frames.push_back(std::move(d));
    } else {
      problem = "UDP datagram that is neither a reply nor a data frame";
    }
    if (!problem.empty()) fail("datagram from the image: %s", problem.c_str());
  }
};
Network network;

// Passive view of the SDRAM pins: every write lands in a shadow of the part,
// and refresh commands are timed
struct SdramShadow {
  std::unordered_map<uint32_t, uint32_t> words;   // by byte address / 4
  std::array<int, 4> open_row{-1, -1, -1, -1};
  uint32_t write_address = 0;
  int write_left = 0;
  uint64_t clock = 0;
  bool initialized = false;
  uint64_t last_refresh = 0;
  uint64_t refreshes = 0;
  uint64_t max_refresh_gap = 0;
  uint64_t write_commands = 0, read_commands = 0, activates = 0;

  uint8_t byte(uint64_t address) const {
    auto found = words.find(uint32_t(address >> 2));
    if (found == words.end()) return 0;
    return uint8_t(found->second >> (8 * (address & 3)));
  }
  bool written(uint64_t address) const { return words.count(uint32_t(address >> 2)) != 0; }

  void store(uint32_t word, uint32_t data, int mask) {
    uint32_t& cell = words[word];
    for (int b = 0; b < 4; b++)
      if (!((mask >> b) & 1)) cell = (cell & ~(0xFFu << (8 * b))) | (data & (0xFFu << (8 * b)));
  }

  void pins(int cke, int cs_n, int ras_n, int cas_n, int we_n, int ba, int a, int dqm, uint32_t dq) {
    clock++;
    if (!cke) initialized = false;
    if (write_left > 0) {
      store(write_address, dq, dqm);
      write_address++;
      write_left--;
    }
    if (!cke || cs_n) return;
    int command = ras_n << 2 | cas_n << 1 | we_n;
    switch (command) {
      case 3:  // ACTIVATE
        open_row[ba & 3] = a;
        activates++;
        break;
      case 4: {  // WRITE, data in this clock and the next seven
        if (open_row[ba & 3] < 0) fail("SDRAM write to bank %d with no open row", ba);
        uint32_t byte_address = uint32_t(ba & 3) << 24 | uint32_t(open_row[ba & 3] & 0x1FFF) << 11 | uint32_t(a & 0x1FF) << 2;
        write_address = byte_address >> 2;
        store(write_address, dq, dqm);
        write_address++;
        write_left = 7;
        write_commands++;
        break;
      }
      case 5:  // READ
        if (open_row[ba & 3] < 0) fail("SDRAM read from bank %d with no open row", ba);
        read_commands++;
        break;
      case 2:  // PRECHARGE
        if (a & 0x400) open_row.fill(-1);
        else open_row[ba & 3] = -1;
        break;
      case 1:  // AUTO REFRESH
        if (initialized) {
          uint64_t gap = clock - last_refresh;
          max_refresh_gap = std::max(max_refresh_gap, gap);
        }
        last_refresh = clock;
        refreshes++;
        break;
      case 0:  // LOAD MODE REGISTER
        initialized = true;
        refreshes = 0;
        max_refresh_gap = 0;
        last_refresh = clock;
        break;
      default:
        break;
    }
  }
};
SdramShadow sdram;

// Flash commands as seen on the SPI pins
struct FlashMonitor {
  std::vector<uint8_t> bytes;
  int bit_count = 0;
  uint8_t shift = 0;
  bool selected = false;
  int programs = 0, erases = 0, reads = 0, others = 0;
  std::vector<uint32_t> program_pages, erase_sectors;
  std::vector<uint8_t> commands;   // first byte of every transfer

  void clock_edge(int cs_n, int mosi) {
    if (cs_n) return;
    selected = true;
    shift = uint8_t(shift << 1 | (mosi & 1));
    if (++bit_count == 8) {
      bytes.push_back(shift);
      bit_count = 0;
    }
  }

  void deselect() {
    if (!selected) return;
    selected = false;
    if (!bytes.empty()) {
      commands.push_back(bytes[0]);
      uint32_t address = bytes.size() >= 4 ? uint32_t(bytes[1]) << 16 | uint32_t(bytes[2]) << 8 | bytes[3] : 0;
      switch (bytes[0]) {
        case 0x02:
          programs++;
          program_pages.push_back(address);
          if (address >= 0x400000) fail("flash page program at %06x inside the golden region", address);
          break;
        case 0xD8:
          erases++;
          erase_sectors.push_back(address);
          if (address >= 0x400000) fail("flash sector erase at %06x inside the golden region", address);
          break;
        case 0x03: reads++; break;
        default: others++; break;
      }
    }
    bytes.clear();
    bit_count = 0;
  }
};
FlashMonitor flash_monitor;

// Register bus meetings of the two masters
uint64_t bus_meetings = 0;

// Domain resets at their source (system, trigger, Ethernet), each from its rise to its fall
struct ResetSpan {
  uint64_t rise_ps, fall_ps;
  bool ended;
};
std::array<std::vector<ResetSpan>, 3> domain_resets;

}  // namespace

// DPI functions called from tb_top.sv

unsigned char tb_source(int channel, long long sample) { return source.value(channel, sample); }

void tb_command(int* op, int* arg0, int* arg1, int* arg2) {
  std::unique_lock<std::mutex> lock(handshake.mutex);
  handshake.script_turn = true;
  handshake.changed.notify_all();
  handshake.changed.wait(lock, [] { return !handshake.script_turn; });
  *op = handshake.op;
  *arg0 = handshake.arg0;
  *arg1 = handshake.arg1;
  *arg2 = handshake.arg2;
}

void tb_bus_done(int err, int rdata) {
  handshake.err = err;
  handshake.data = uint32_t(rdata);
}

void tb_wait_done(int value) {
  handshake.err = 0;
  handshake.data = uint32_t(value);
}

void tb_note_time(long long time_ps) { sim_time_ps = uint64_t(time_ps); }

void tb_clock_begin(long long chain_index, int rst_trig) {
  if (!rst_trig) checker.chain_index = uint64_t(chain_index) & kBlockMask;
}

void tb_block(long long index, int valid, int channel, long long samples) {
  checker.now.index = uint64_t(index) & kBlockMask;
  checker.now.valid[channel] = valid != 0;
  for (int j = 0; j < 8; j++) checker.now.samples[channel][j] = uint8_t(uint64_t(samples) >> (8 * j));
}

void tb_edge(int channel, int blk, int slot, int pos, int rising, int raw, int corr, int stamp) {
  checker.raw_seen[channel][rising ? 1 : 0][raw & 0xFF]++;
  checker.edges[channel].add_rtl({checker.full_block(uint32_t(blk)),
                                        format("slot %d pos %d %s raw %d corr %d time %08x", slot, pos,
                                               rising ? "rise" : "fall", raw, corr, uint32_t(stamp))});
}

void tb_bit(int channel, int blk, int slot, int value, int start, int stop) {
  checker.bits[channel].add_rtl({checker.full_block(uint32_t(blk)),
                                       format("slot %d value %d start %08x stop %08x", slot, value, uint32_t(start),
                                              uint32_t(stop))});
}

void tb_symbol(int channel, int blk, int code, int k, int data, int code_err, int disp_err, int start, int stop) {
  checker.symbol_log[channel].push_back({code, k, data, code_err, disp_err, uint32_t(start)});
  checker.symbols[channel].add_rtl(
      {checker.full_block(uint32_t(blk)), format("code %03x k %d data %02x code_err %d disp_err %d start %08x stop %08x",
                                                 code, k, data, code_err, disp_err, uint32_t(start), uint32_t(stop))});
}

// Decisions wait one clock for the combiner's registered held flags
struct Decided {
  uint64_t block;
  int slot, mode, frac;
  uint64_t index;
  std::string distance;
};
std::array<std::vector<Decided>, 4> decided_last;

void tb_overflow(int channel, int blk, int count) {
  checker.counters[channel].add_rtl({checker.full_block(uint32_t(blk)), format("edge overflow %d", count)});
}

// The drops of a clock's decisions come with the held flags, one clock later
void tb_held(int channel, int mask, int drops, int blk) {
  if (drops) checker.counters[channel].add_rtl({checker.full_block(uint32_t(blk)), format("dropped %d", drops)});
  for (const Decided& d : decided_last[channel])
    checker.qualified[channel].add_rtl({d.block, format("mode %d index %016llx frac %02x held %d", d.mode,
                                                              (unsigned long long)d.index, d.frac,
                                                              (mask >> d.slot) & 1) + d.distance});
  decided_last[channel].clear();
}

// Every decision, and every A match, must come in the clock in which block b + 30 enters the chain
void check_decision_lag(int channel, uint64_t block, const char* what, int mode) {
  uint64_t lag = (checker.chain_index - block) & kBlockMask;
  checker.lag_checked[size_t(mode & 7)]++;
  if (lag == uint64_t(kDecisionLag) || checker.decision_lag_faults >= kMaxReports) return;
  checker.decision_lag_faults++;
  fail("ch%d %s of block %llu seen with block %llu entering, %lld clocks after it, expected %d", channel, what,
       (unsigned long long)block, (unsigned long long)checker.chain_index, (long long)lag, kDecisionLag);
}

void tb_decision(int channel, int blk, int mode, long long index, int frac, int slot) {
  if (checker.last_decision[channel].empty() && int64_t(uint64_t(index) - checker.decisions_from) >= 0) {
    checker.last_decision[channel] = format("index %llu frac %d", (unsigned long long)index, frac);
    checker.first_decided[channel] = {uint64_t(index), frac};
  }
  uint64_t block = checker.full_block(uint32_t(blk));
  check_decision_lag(channel, block, "decision", mode);
  std::string distance;
  if (mode == kModeSequence)
    distance = checker.rtl_a_seen[channel]
                   ? format(" distance %u", uint32_t(uint64_t(index) - checker.rtl_a_index[channel]))
                   : std::string(" distance without an A match");
  decided_last[channel].push_back({block, slot, mode, frac, uint64_t(index), distance});
}

void tb_match(int channel, int blk, int count) {
  if (count) checker.matches[channel].add_rtl({checker.full_block(uint32_t(blk)), format("%d", count)});
  checker.rtl_matches[channel] += uint64_t(count);
}

// An A match of sequence mode, decided with the end of A's last symbol in samples from its block
void tb_a_match(int channel, int blk, int offset) {
  uint64_t block = checker.full_block(uint32_t(blk));
  check_decision_lag(channel, block, "A match", kModeSequence);
  checker.counters[channel].add_rtl({block, "a match 1"});
  checker.rtl_a_index[channel] = block * 8 + uint64_t(int64_t(offset));
  checker.rtl_a_seen[channel] = true;
  checker.rtl_a_matches[channel]++;
}

void tb_accept(int source_channel, int mode, long long index, int frac) {
  uint64_t release = (checker.chain_index - 1) & kBlockMask;
  std::string text = format("source %d mode %d index %016llx frac %02x", source_channel, mode,
                            (unsigned long long)index, frac);
  bool sequence = mode == kModeSequence && source_channel < kChannels;
  if (!sequence) checker.triggers.add_rtl({release, text + " distance 0"});

  // Released in the clock in which the block of trigger index + 256 enters
  uint64_t due = ((uint64_t(index) + dso::kReleaseLatency) >> 3) & kBlockMask;
  checker.release_checked[size_t(mode & 7)]++;
  if (release != due && checker.release_faults++ < kMaxReports)
    fail("trigger of index %llu released with block %llu, expected block %llu", (unsigned long long)index,
         (unsigned long long)release, (unsigned long long)due);

  Accepted a{release, source_channel, mode, uint64_t(index), frac, checker.armed_pre, checker.armed_length};
  a.arm_event = checker.last_arm_event;
  a.run = checker.trigger_resets;
  a.arm_symbol = checker.last_arm_symbol;
  if (source_channel < kChannels)
    a.pattern_length = sequence ? checker.seq_b_length[source_channel] : checker.pattern_length[source_channel];
  if (sequence) checker.pending_sequence.push_back({checker.accepted.size(), release, checker.clocks, text});
  checker.accepted.push_back(a);
  checker.ring_due.push_back(a);
  checker.armed = false;
  note("trigger accepted: source %d mode %d index %llu frac %d, release block %llu", source_channel, mode,
       (unsigned long long)index, frac, (unsigned long long)release);
}

void tb_event(long long index, int channel, int kind, int field, int value) {
  Checker::ListEntry e{uint64_t(index), channel, kind, field, uint32_t(value)};

  // The SEQUENCE entry of an accepted sequence trigger follows its TRIGGER entry, and only a
  // pending VALID, INVALID, RETRAIN or replayed SET entry may come between them
  bool may_come_between = kind == 1 || kind == 2 || kind == 3 || kind == 7;
  if (kind == kKindSequence && !checker.sequence_entry_due)
    fail("event list: SEQUENCE entry at index %llu without the TRIGGER entry of a sequence trigger before it",
         (unsigned long long)index);
  if (checker.sequence_entry_due && kind != kKindSequence && !may_come_between)
    fail("event list: entry of kind %d at index %llu between the TRIGGER and SEQUENCE entries of a sequence trigger",
         kind, (unsigned long long)index);
  if (!may_come_between) checker.sequence_entry_due = false;
  if (kind == 6 && !checker.pending_sequence.empty()) {
    const Accepted& a = checker.accepted[checker.pending_sequence.front().accepted];
    checker.sequence_entry_due = a.index == uint64_t(index);
  }
  if (kind == kKindSequence && !checker.pending_sequence.empty()) {
    Checker::PendingSequence p = checker.pending_sequence.front();
    checker.pending_sequence.pop_front();
    Accepted& a = checker.accepted[p.accepted];
    if (uint64_t(index) != a.index || channel != a.source || field != 0)
      fail("SEQUENCE entry %llu/%d/%02x, expected index %llu, channel %d and field 0", (unsigned long long)index,
           channel, field, (unsigned long long)a.index, a.source);
    a.distance = uint32_t(value);
    for (auto& due : checker.ring_due)
      if (due.index == a.index) due.distance = a.distance;
    checker.triggers.add_rtl({p.release, p.text + format(" distance %u", uint32_t(value))});
  }

  checker.written.push_back(e);
  if (kind == 4) {
    checker.last_arm_event = checker.event_log.size();
    for (int c = 0; c < kChannels; c++) checker.last_arm_symbol[c] = checker.symbol_log[c].size();
  }
  checker.event_log.push_back(e);
  switch (kind) {
    case 1:  // SET
      if (channel == 4 && field == 0x40) checker.current_pre = uint32_t(value);
      if (channel == 4 && field == 0x41) checker.current_length = uint32_t(value);
      if (channel < kChannels && field == 0x12) checker.pattern_length[channel] = value & 31;
      if (channel < kChannels) {
        auto& seq = checker.seq_written[size_t(channel)];
        if (field == 0x0D) seq.mode = value & 7;
        if (field == 0x13) seq.a_length = std::min(8, std::max(1, value & 15));
        if (field == 0x14) seq.b_length = checker.seq_b_length[channel] = std::min(8, std::max(1, value & 15));
        if (field >= 0x20 && field < 0x30) seq.value[size_t(field - 0x20)] = uint16_t(value & 0x1FF);
      }
      checker.post(e);
      break;
    case 4:  // ARM
      for (auto& text : checker.last_decision) text.clear();
      checker.armed_pre = checker.current_pre;
      checker.armed_length = checker.current_length;
      checker.armed = true;
      checker.post(e);
      break;
    case 5:  // FORCE
      checker.post(e);
      break;
    case 2:
    case 3:
      if (channel < kChannels) checker.valid_listed[channel].push_back({uint64_t(index), kind == 3});
      break;
    case 7:
      if (channel < kChannels) checker.retrain_entries[channel]++;
      note("ch%d RETRAIN entry at index %llu", channel, (unsigned long long)index);
      break;
    case 8:
      checker.drop_entries++;
      if (checker.list_unread) note("event list lost %d entries", value);
      else fail("event list lost %d entries", value);
      break;
    default:
      break;
  }
}

// An entry sent while the list was full reaches the event copy only
void tb_event_refused() {
  if (!checker.written.empty()) checker.written.pop_back();
}

void start_ring_capture();
void stop_ring_capture();

void tb_clock_end(long long chain_index, int frozen, int rst_trig, long long time_ps) {
  Checker& c = checker;
  uint64_t index = uint64_t(chain_index) & kBlockMask;
  sim_time_ps = uint64_t(time_ps);
  if (frozen == 0xF && c.frozen != 0xF) {
    if (!c.accepted.empty() && !c.accepted.back().frozen_seen) {
      Accepted& a = c.accepted.back();
      a.frozen_seen = true;
      a.freeze_event = c.event_log.size();
      for (int ch = 0; ch < kChannels; ch++) a.freeze_symbol[ch] = c.symbol_log[ch].size();
      for (auto& due : c.ring_due)
        if (due.index == a.index) due = a;
    }
    // A record not checked by the next freeze can no longer be, because the drain's reads start again
    while (c.ring_due.size() > 1) {
      c.ring_due.pop_front();
      c.unchecked_records++;
    }
    start_ring_capture();
  }
  c.frozen = frozen;

  if (rst_trig) {
    if (!c.in_reset && c.clocks > 0) {
      uint64_t last = c.pending.empty() ? 0 : c.pending.back().index;
      note("trigger domain in reset after block %llu", (unsigned long long)last);
      c.restart(last);
      // The reset drops every record due, so the ring reads captured since the last freeze belong to
      // none, and a record accepted next must not be checked against them before its own freeze
      stop_ring_capture();
    }
    c.in_reset = true;
    c.was_valid.fill(false);
    return;
  }
  if (c.in_reset) c.pending.clear();
  c.in_reset = false;
  c.chain_index = index;
  c.clocks++;

  // A sequence trigger whose SEQUENCE entry never came is compared without its distance
  while (!c.pending_sequence.empty() && c.clocks - c.pending_sequence.front().clocks > 16) {
    Checker::PendingSequence p = c.pending_sequence.front();
    c.pending_sequence.pop_front();
    fail("no SEQUENCE entry within 16 clocks of the sequence trigger of release block %llu",
         (unsigned long long)p.release);
    c.triggers.add_rtl({p.release, p.text + " distance none"});
  }
  c.now.index = index;

  // Samples against what the ADC models sent
  for (int ch = 0; ch < kChannels; ch++) {
    if (c.now.valid[ch] != c.was_valid[ch]) c.valid_seen[ch].push_back({index * 8, c.now.valid[ch]});
    if (!c.now.valid[ch]) {
      c.was_valid[ch] = false;
      c.invalid_blocks[ch]++;
      continue;
    }
    c.valid_blocks[ch]++;
    std::array<uint8_t, 9> word{};
    std::copy(c.now.samples[ch], c.now.samples[ch] + 8, word.begin());
    word[8] = 1;
    c.entered[ch][index] = word;
    // Kept for 3.2 ms, the longest a drain and a readout over UDP take after a freeze
    if (c.entered[ch].size() > 200000) c.entered[ch].erase(c.entered[ch].begin());

    if (!c.latency_known[ch] || (!c.was_valid[ch] && !c.latency_lock)) {
      // Find the ADC sample that this block starts with, among the last 4000
      int64_t found = -1;
      int matches = 0;
      for (int64_t k = source.newest; k > source.newest - 4000 && k > 0; k--) {
        bool same = true;
        for (int j = 0; j < 8 && same; j++) same = source.known(ch, k + j) && source.sent[ch][k + j] == c.now.samples[ch][j];
        if (same) {
          matches++;
          if (found < 0) found = k;
        }
      }
      if (found < 0 || matches != 1) {
        if (!c.was_valid[ch]) note("ch%d: first valid block %llu matches %d ADC positions", ch, (unsigned long long)index, matches);
      } else {
        int64_t latency = int64_t(time_ps) - found * 2000;
        if (c.latency_known[ch] && latency != c.latency_ps[ch])
          note("ch%d: sample latency now %lld ps, was %lld ps", ch, (long long)latency, (long long)c.latency_ps[ch]);
        c.latency_ps[ch] = latency;
        c.latency_known[ch] = true;
        c.index_offset[ch] = int64_t(index * 8) - found;
      }
    }
    if (c.latency_known[ch]) {
      int64_t first = (int64_t(time_ps) - c.latency_ps[ch]) / 2000;
      c.index_offset[ch] = int64_t(index * 8) - first;   // a trigger reset restarts the index
      for (int j = 0; j < 8; j++) {
        if (!source.known(ch, first + j) || source.sent[ch][first + j] != c.now.samples[ch][j]) {
          c.sample_faults[ch]++;
          if (c.sample_faults[ch] <= kMaxReports)
            fail("ch%d block %llu sample %d is %02x, the ADC sent %02x at the trained latency", ch,
                 (unsigned long long)index, j, c.now.samples[ch][j],
                 source.known(ch, first + j) ? source.sent[ch][first + j] : 0);
          if (c.sample_faults[ch] == 1) failures.first_lines.push_back(format("ch%d samples at block %llu", ch, (unsigned long long)index));
          break;
        }
      }
    }
    c.was_valid[ch] = true;
  }

  // Reference, a fixed number of clocks behind
  if (!c.pending.empty() && ((c.pending.back().index + 1) & kBlockMask) != index) {
    // The first clocks after a reset repeat the start index while the chain registers fill
    if (c.pending.size() > 4 || c.model_started) {
      note("block index jumps from %llu to %llu", (unsigned long long)c.pending.back().index, (unsigned long long)index);
      c.restart(c.pending.back().index);
    } else {
      c.pending.clear();
    }
  }
  c.pending.push_back(c.now);
  while (c.pending.size() > size_t(model_lag)) {
    c.step_model(c.pending.front());
    c.pending.pop_front();
  }
}

// Ethernet, SDRAM and flash pins

void tb_eth_rx(int* data, int* dv, int* er) { network.partner.rx_cycle(data, dv, er); }

void tb_eth_tx(int data, int en, int er) {
  network.partner.tx_cycle(data, en, er);
  while (!network.partner.received.empty()) {
    net::Received r = std::move(network.partner.received.front());
    network.partner.received.pop_front();
    network.received(r);
  }
  if (!network.partner.faults.empty()) {
    for (auto& text : network.partner.faults) {
      if (network.cut_allowed) network.cut_frames++;
      else fail("transmit pins: %s", text.c_str());
    }
    network.partner.faults.clear();
  }
}

int tb_eth_wake() { return int(network.wake & 0x7FFFFFFF); }

void tb_sdram_pins(int cke, int cs_n, int ras_n, int cas_n, int we_n, int ba, int a, int dqm, int dq) {
  sdram.pins(cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm, uint32_t(dq));
}

void tb_flash_clock(int cs_n, int mosi) { flash_monitor.clock_edge(cs_n, mosi); }

void tb_flash_deselect() { flash_monitor.deselect(); }

void tb_bus_meeting() { bus_meetings++; }

// The first IPv4 frame after an Ethernet reset, which a system reset includes, carries
// identification 1, so the host expects it from the rise of the reset on
void tb_domain_reset(int domain, int level, long long time_ps) {
  auto& spans = domain_resets[size_t(domain)];
  if (level) {
    spans.push_back({uint64_t(time_ps), 0, false});
    if (domain == 2) network.ip_id_restart = true;
  } else if (!spans.empty() && !spans.back().ended) {
    spans.back().fall_ps = uint64_t(time_ps);
    spans.back().ended = true;
  }
}

void tb_model_errors(int model, int count) {
  static const char* names[] = {"SDRAM model reports broken rules", "flash model reports broken rules",
                                "MDIO PHY model reports broken rules", "flash model ignored commands"};
  // The first few reports fail the case, and the rest are only counted, because one fault can cascade
  static int reports[4];
  if (count > 0 && reports[model & 3]++ < 4) fail("%s: %d so far", names[model & 3], count);
}

// A read and a write of one address in one clock on a memory without collision logic, where
// the memory's own rule does not allow it
void tb_rw_collision(const char* memory, int unit, int address) {
  static std::map<std::string, int> reports;
  if (reports[memory]++ < 4) fail("read and write of one address in one clock: %s %d, address %d", memory, unit, address);
}

// A port that took a transfer while the logic behind it was in reset
void tb_taken_in_reset(const char* port, int address) {
  static std::map<std::string, int> reports;
  if (reports[port]++ < 4) fail("%s took a transfer at %04x while the logic behind it was in reset", port, address);
}

// A field of the trigger record that changed away from the event that may change it
void tb_record_changed(const char* what, int value) {
  static std::map<std::string, int> reports;
  if (reports[what]++ < 4) fail("%s changed to %08x between acceptances", what, uint32_t(value));
}

void tb_ring_word(int channel, int address, long long data, int valid);

namespace {

// Ring read-back
struct RingRead {
  bool active = false;
  std::array<std::vector<uint64_t>, kChannels> words;
  std::array<std::vector<bool>, kChannels> seen;
  std::array<std::vector<uint8_t>, kChannels> valid;
};
RingRead ring_read;

}  // namespace

void start_ring_capture() {
  for (int c = 0; c < kChannels; c++) {
    ring_read.words[c].assign(kRingWords, 0);
    ring_read.seen[c].assign(kRingWords, false);
    ring_read.valid[c].assign(kRingWords, 0);
  }
  ring_read.active = true;
}

void stop_ring_capture() { ring_read.active = false; }

void tb_ring_word(int channel, int address, long long data, int valid) {
  if (!ring_read.active || address < 0 || address >= kRingWords) return;
  ring_read.words[channel][address] = uint64_t(data);
  ring_read.valid[channel][address] = uint8_t(valid);
  ring_read.seen[channel][address] = true;
}

namespace {

// Script thread

struct Script {
  std::vector<std::vector<std::string>> lines;
  std::vector<int> numbers;
  std::string path;
  uint64_t traffic_block = 0;
  size_t next_case_event = 0;
  std::vector<linkgen::ModelEvent> case_events;
  std::array<int, kChannels> retrain_count{};
  std::array<uint32_t, 3> trigger_record{};
  bool trigger_record_taken = false;
  bool verbose = false;

  // Bus
  uint32_t read(uint32_t address, bool expect_ok = true) {
    Result r = call(kOpRead, int(address));
    if (r.err && expect_ok) fail("read of %04x answered err (%08x)", address, r.data);
    return r.data;
  }
  void write(uint32_t address, uint32_t value, bool expect_ok = true) {
    Result r = call(kOpWrite, int(address), int(value));
    if (r.err && expect_ok) fail("write of %04x = %08x answered err (%08x)", address, value, r.data);
  }
  void wait_ns(uint64_t ns) { call(kOpWaitNs, int(ns)); }
  void wait_clocks(int clocks) {
    if (clocks > 0) call(kOpWaitTrig, clocks);
  }

  // Ring read-back of every record that is due, once the rings are frozen
  void service_rings() {
    while (!checker.ring_due.empty() && drain_words_seen(checker.ring_due.front())) {
      Accepted a = checker.ring_due.front();
      checker.ring_due.pop_front();
      check_record(a);
    }
  }

  // An arm counts only while the drain is ready for the next segment, so the
  // host waits for it, as the host of Host protocol does
  void arm_trigger() {
    service_rings();
    wait_drain_ready(1000);
    service_rings();
    write(kTrigControl, 1);
  }

  // The testbench does not take the ring address over, because that would
  // corrupt the drain's reads. It watches the drain's own reads from the
  // freeze on, which cover every word of the record, and checks them once
  // they are all seen.
  bool drain_words_seen(const Accepted& a) {
    uint64_t start = a.index - a.pre;
    uint64_t last = start + a.length - 1;
    uint64_t words = std::min<uint64_t>((((last >> 3) - (start >> 3)) & kBlockMask) + 1, kRingWords);
    if (!ring_read.active) return false;
    for (int c = 0; c < kChannels; c++)
      for (uint64_t w = 0; w < words; w++)
        if (!ring_read.seen[c][((start >> 3) + w) % kRingWords]) return false;
    return true;
  }

  void check_record(const Accepted& a) {
    uint64_t start = a.index - a.pre;
    uint64_t last = start + a.length - 1;
    uint64_t first_word = start >> 3;
    uint64_t words = (((last >> 3) - first_word) & kBlockMask) + 1;   // the record may hold the carry of 2^64
    if (words > uint64_t(kRingWords)) words = kRingWords;
    ring_read.active = false;
    // The last word of the record may share its address with the first, so
    // the block that wrote a sample is found back from the last block
    uint64_t last_block = last >> 3;
    int last_sample = int(last & 7);
    auto writer = [&](uint64_t address, int sample) {
      uint64_t distance = (last_block - address) % kRingWords;
      if (distance == 0 && sample > last_sample) distance = kRingWords;
      return last_block - distance;
    };
    int faults = 0, invalid = 0, missing = 0, flags = 0;
    for (int c = 0; c < kChannels; c++) {
      for (uint64_t index = start; index != last + 1; index++) {
        uint64_t block = index >> 3;
        int address = int(block % kRingWords);
        if (!ring_read.seen[c][address]) {
          missing++;
          continue;
        }
        uint8_t got = uint8_t(ring_read.words[c][address] >> (8 * (index & 7)));
        auto found = checker.entered_of(a.run, c).find(block);
        if (found == checker.entered_of(a.run, c).end()) {
          invalid++;
          continue;
        }
        uint8_t expected = found->second[index & 7];
        if (got != expected) {
          faults++;
          if (faults <= kMaxReports)
            fail("record of trigger %llu, ch%d sample %llu (offset %lld from the trigger): ring holds %02x, ADC sent %02x",
                 (unsigned long long)a.index, c, (unsigned long long)index, (long long)(index - a.index), got,
                 expected);
          if (faults == 1) failures.first_lines.push_back(format("ring ch%d at sample %llu", c, (unsigned long long)index));
        }
      }

      // Valid bits of samples 0 and 7 of every word, where that sample is in the record
      for (uint64_t word = 0; word < words; word++) {
        uint64_t address = (first_word + word) % kRingWords;
        if (!ring_read.seen[c][address]) continue;
        for (int half = 0; half < 2; half++) {
          uint64_t block = writer(address, half ? 7 : 0);
          uint64_t sample = block * 8 + (half ? 7 : 0);
          if (sample < start || sample > last) continue;
          bool expected = checker.entered_of(a.run, c).count(block) != 0;
          bool got = (ring_read.valid[c][address] >> half) & 1;
          if (got != expected) {
            flags++;
            if (flags <= kMaxReports)
              fail("record of trigger %llu, ch%d word %llu (block %llu): valid bit of sample %d is %d, the block was %s",
                   (unsigned long long)a.index, c, (unsigned long long)address, (unsigned long long)block,
                   half ? 7 : 0, got, expected ? "valid" : "invalid");
          }
        }
      }
    }
    last_record_invalid = invalid;
    if (missing) fail("record of trigger %llu: %d samples not read back", (unsigned long long)a.index, missing);
    note("record of trigger %llu: %llu samples x 4 channels from %llu, %d differ, %d invalid, %d valid bits wrong",
         (unsigned long long)a.index, (unsigned long long)a.length, (unsigned long long)start, faults, invalid, flags);
  }

  void run_case_events(uint64_t up_to_block) {
    while (next_case_event < case_events.size() &&
           case_events[next_case_event].index / 8 <= up_to_block) {
      // Group the SETs of one block and channel into one apply
      const auto& first = case_events[next_case_event];
      uint64_t block = first.index / 8;
      std::set<int> channels;
      while (next_case_event < case_events.size() && case_events[next_case_event].index / 8 == block) {
        const auto& e = case_events[next_case_event++];
        if (e.kind == "ARM") {
          arm_trigger();
        } else if (e.kind == "FORCE") {
          write(kTrigControl, 2);
        } else if (e.kind == "SET") {
          set_field(e.channel, e.field, uint32_t(e.value));
          if (e.channel < kChannels) channels.insert(e.channel);
        }
      }
      for (int c : channels) write(channel_register(c, 0x40), 1);
      note("case events of block %llu done", (unsigned long long)block);
    }
  }

  void set_field(int channel, const std::string& name, uint32_t value) {
    int field = linkgen::field_id(name);
    if (field < 0) throw std::runtime_error("unknown field " + name);
    if (channel >= kChannels) {
      uint32_t address = field == 0x40 ? kTrigPre : field == 0x41 ? kTrigLength : kTrigSources;
      write(address, value);
    } else {
      write(channel_register(channel, field), value);
    }
  }

  int64_t traffic_now() const { return int64_t(((checker.chain_index - traffic_block) & kBlockMask) << 3) >> 3; }

  // Runs until the traffic has reached the given block, with the case events
  // and record checks on the way
  void run_to(uint64_t block) {
    while (true) {
      service_rings();
      int64_t now = traffic_now();
      if (now >= 0) run_case_events(uint64_t(now));
      if (now >= int64_t(block)) break;
      int64_t next = int64_t(block);
      if (next_case_event < case_events.size()) next = std::min<int64_t>(next, int64_t(case_events[next_case_event].index / 8));
      wait_clocks(int(std::min<int64_t>(std::max<int64_t>(next - now, 1), 16)));
    }
  }

  void train() {
    call(kOpWaitReset, 3, 0);
    for (int c = 0; c < kChannels; c++) {
      write(adc_register(c, 0x04), 250);  // steady time 5 us
      write(adc_register(c, 0x05), 250);  // lock hold 5 us
    }
    wait_trained(600);
    write(kSegControl, 0);
    wait_drain_ready(400);
  }

  void wait_trained(int limit_us) {
    std::array<uint32_t, kChannels> state{};
    state.fill(99);
    for (int step = 0; step < limit_us; step++) {
      bool all = true;
      for (int c = 0; c < kChannels; c++) {
        uint32_t status = read(adc_register(c, 0x01));
        if ((status & 0x1F) != 14 || !(status & 0x40)) all = false;
        if (verbose && (status & 0x1F) != state[c]) note("ch%d sequencer state %u", c, status & 0x1F);
        state[c] = status & 0x1F;
      }
      if (all) {
        wait_clocks(8);
        note("all channels trained");
        for (int c = 0; c < kChannels; c++) {
          uint32_t sync = read(adc_register(c, 0x07));
          uint32_t latency = read(adc_register(c, 0x08));
          uint32_t retrain = read(adc_register(c, 0x02));
          note("ch%d: SYNC step %u launch %u margin %u, raw latency %u offset %u, retrains %u, latency %lld ps", c,
               sync & 0x7F, (sync >> 8) & 0x7F, (sync >> 16) & 0x7F, latency & 0xFF, (latency >> 8) & 0x7F,
               retrain & 0xFFFF, (long long)checker.latency_ps[c]);
        }
        return;
      }
      wait_ns(1000);
    }
    for (int c = 0; c < kChannels; c++) note("ch%d status %08x", c, read(adc_register(c, 0x01)));
    fail("channels did not train within %d us", limit_us);
  }

  std::vector<int64_t> latency_reference;   // of the first power-up
  int last_record_invalid = 0;

  void check_latency() {
    int64_t reference = latency_reference.empty() ? checker.latency_ps[0] : latency_reference[0];
    for (int c = 0; c < kChannels; c++) {
      if (!checker.latency_known[c]) {
        fail("ch%d: sample latency unknown", c);
        continue;
      }
      if (checker.latency_ps[c] != reference)
        fail("ch%d latency %lld ps differs from %lld ps (channel 0 after the first power-up)", c,
             (long long)checker.latency_ps[c], (long long)reference);
    }
  }

  // Reset of one domain alone, with accesses during it and in the first clock
  // after it. The system and trigger slaves refuse transfers during their
  // reset with 0xE0000002. The network slave runs in the control domain and
  // follows only the system reset, so during an Ethernet reset it answers and
  // shows the reset in its status (bit 0). A transfer in the first control
  // clock after the reset ends at its source, while the slave's synchronized
  // view still shows it, is held until the slave is ready and then answered
  // normally.
  void reset_domain(const std::string& name) {
    if (name == "ctrl") return reset_control();
    if (name.rfind("adc", 0) == 0) return reset_capture(std::stoi(name.substr(3)));
    int domain = name == "sys" ? 0 : name == "trig" ? 1 : 2;
    uint32_t probe = domain == 0 ? kSdramId : domain == 1 ? kTrigPre : kNetStatus;
    uint32_t reset_bit = 1;
    uint32_t before = read(probe);
    write(kGlobalSoftReset, 1u << domain);
    call(kOpWaitReset, domain, 1);
    if (domain != 1) network.ip_id_restart = true;
    Result during = call(kOpRead, int(probe));
    if (domain != 2 && (!during.err || during.data != 0xE0000002))
      fail("%s reset: read of %04x during the reset gave %s %08x, expected err E0000002", name.c_str(), probe,
           during.err ? "err" : "ok", during.data);
    if (domain == 2 && (during.err || !(during.data & reset_bit)))
      fail("%s reset: status read during the reset gave %s %08x, expected ok with bit %d", name.c_str(),
           during.err ? "err" : "ok", during.data, 0);
    wait_ns(2000);
    write(kGlobalSoftReset, 0);
    call(kOpWaitReset, domain == 2 ? 5 : domain, 0);

    // Presented in the control clock right after the one that saw the reset end at its source
    Result first = call(kOpRead, int(probe), 1);
    uint32_t mask = domain == 2 ? ~reset_bit : ~0u;
    if (first.err || (first.data & mask) != (before & mask))
      fail("%s reset: read of %04x in the first clock after the reset gave %s %08x, expected ok %08x", name.c_str(),
           probe, first.err ? "err" : "ok", first.data, before);
    wait_ns(1000);
    Result after = call(kOpRead, int(probe));
    if (after.err || (after.data & mask) != (before & mask) || (domain == 2 && (after.data & reset_bit)))
      fail("%s reset: read of %04x 1 us after the reset gave %s %08x, expected ok %08x", name.c_str(), probe,
           after.err ? "err" : "ok", after.data, before);
    note("%s reset alone: during %s %08x, first clock after %s %08x, 1 us after %s %08x", name.c_str(),
         during.err ? "err" : "ok", during.data, first.err ? "err" : "ok", first.data, after.err ? "err" : "ok",
         after.data);

    // A system reset restarts the SDRAM, the re-arm after every segment and the frame payload
    if (domain == 0) {
      write(kSegControl, 0);
      wait_drain_ready(400);
      payload = read(kFramePayload);
    }
  }

  // read_near_reset DOMAIN LEVEL CLOCKS ADDRESS VALUE...
  // The read is presented CLOCKS control clocks after the reset reaches LEVEL at its source, or after
  // the last command when it is there already, and must give one of the values. While the reset is
  // asserted a refusal as not ready is accepted too, because the slave sees the reset two or three
  // clocks late.
  void read_near_reset(const std::vector<std::string>& w) {
    if (w.size() < 6) throw std::runtime_error("read_near_reset needs DOMAIN LEVEL CLOCKS ADDRESS VALUE...");
    const std::string& name = w[1];
    if (name != "sys" && name != "trig" && name != "eth") throw std::runtime_error("read_near_reset takes sys, trig or eth");
    int level = std::stoi(w[2]);
    if (level != 0 && level != 1) throw std::runtime_error("read_near_reset takes level 0 or 1");
    int clocks = std::stoi(w[3]);
    uint32_t address = uint32_t(std::stoul(w[4], nullptr, 0));
    std::vector<uint32_t> values;
    for (size_t i = 5; i < w.size(); i++) values.push_back(uint32_t(std::stoul(w[i], nullptr, 0)));

    call(kOpWaitReset, name == "sys" ? 0 : name == "trig" ? 1 : 5, level);
    call(kOpWaitCtrl, clocks);
    Result r = call(kOpRead, int(address), 1);

    bool answered = !r.err && std::find(values.begin(), values.end(), r.data) != values.end();
    bool refused = r.err && r.data == 0xE0000002 && level == 1;
    note("%s reset %s + %d clocks: read of %04x gave %s %08x", name.c_str(), level ? "start" : "end", clocks,
         address, r.err ? "err" : "ok", r.data);
    if (!answered && !refused) {
      std::string list;
      for (uint32_t v : values) list += format(" %08x", v);
      fail("%s reset %s + %d clocks: read of %04x gave %s %08x, expected ok with one of%s%s", name.c_str(),
           level ? "start" : "end", clocks, address, r.err ? "err" : "ok", r.data, list.c_str(),
           level ? " or err E0000002" : "");
    }
  }

  // A transfer presented at once, with the sample reference stopped for stop_ns from the given number
  // of control clocks after it
  Result access_stop_ref(bool is_read, uint32_t address, uint32_t value, int clocks, int stop_ns) {
    if (clocks < 0 || clocks > 255) throw std::runtime_error("the reference stop takes 0 to 255 clocks");
    return call(kOpAccessStopRef, int(uint32_t(clocks) << 24 | uint32_t(is_read) << 16 | (address & 0xFFFF)),
                int(value), stop_ns);
  }

  // table_write_reset CHANNEL soft|unlock CLOCKS VALUE
  // A TABLE_DATA write and a trigger reset near it: SOFT_RESET bit 1 written CLOCKS control clocks
  // after the write's answer (soft), or the sample reference stopped for 2 us from CLOCKS control
  // clocks after the write is presented, so that the trigger PLL loses lock (unlock). An entry
  // answered ok steps TABLE_ADDR and goes into the reference, so the edge comparison shows it if the
  // reset lost it. An entry refused as not ready leaves TABLE_ADDR where it was and is written again
  // after the reset, as a host does, which must be answered ok.
  void table_write_reset(int c, const std::string& method, int clocks, uint32_t value) {
    if (method != "soft" && method != "unlock") throw std::runtime_error("table_write_reset takes soft or unlock");
    uint32_t table_address = channel_register(c, 0x48), table_data = channel_register(c, 0x49);
    uint32_t entry = read(table_address);

    Result first;
    if (method == "soft") {
      first = call(kOpWrite, int(table_data), int(value));
      call(kOpWaitCtrl, clocks);
      Result reset = call(kOpWrite, int(kGlobalSoftReset), 2, 1);
      if (reset.err) fail("SOFT_RESET write %d clocks after the table write answered err (%08x)", clocks, reset.data);
      call(kOpWaitReset, 1, 1);
      wait_ns(2000);
      write(kGlobalSoftReset, 0);
    } else {
      call(kOpWaitCtrl, 1);
      first = access_stop_ref(false, table_data, value, clocks, 2000);
    }
    call(kOpWaitReset, 1, 0);

    uint32_t after = read(table_address);
    bool refused = first.err && first.data == 0xE0000002;
    note("ch%d table entry %03x = %02x, %s %d clocks after the write %s: %s %08x, TABLE_ADDR then %03x", c, entry,
         value, method == "soft" ? "SOFT_RESET" : "reference stop", clocks,
         method == "soft" ? "was answered" : "was presented", first.err ? "err" : "ok", first.data, after);
    if (first.err && !refused)
      fail("ch%d table entry %03x: write refused with %08x, expected ok or err E0000002", c, entry, first.data);
    uint32_t expected = first.err ? entry : (entry + 1) & 0x3FF;
    if (after != expected)
      fail("ch%d table entry %03x: TABLE_ADDR %03x after the reset, expected %03x after the write %s", c, entry, after,
           expected, first.err ? "was refused" : "was answered ok");
    if (first.err && after == entry) {
      Result again = call(kOpWrite, int(table_data), int(value));
      if (again.err) fail("ch%d table entry %03x: repeated write answered err (%08x)", c, entry, again.data);
      first = again;
    }
    if (!first.err) {
      checker.tables.push_back({c, int(entry >> 9), int(entry >> 8 & 1), int(entry & 0xFF), int(value)});
      if (checker.model) checker.model->write_table(c, int(entry >> 9), int(entry >> 8 & 1), int(entry & 0xFF), uint8_t(value));
    }
  }

  // write_fields CHANNEL
  // Every channel field written back with the value it reads, so that the next apply sends them all
  // and leaves the chain's settings as they were.
  void write_fields(int c) {
    int written = 0;
    for (int field = 0x01; field < 0x40; field++) {
      Result r = call(kOpRead, int(channel_register(c, field)));
      if (r.err) continue;
      write(channel_register(c, field), r.data);
      written++;
    }
    note("ch%d: %d fields written back", c, written);
  }

  // table_run CHANNEL ENTRY VALUE COUNT
  // TABLE_DATA writes of VALUE, VALUE + 1 and so on from ENTRY, where the case has set TABLE_ADDR, the
  // first presented at once and each later one in the control clock after the last read. A write answered ok must step TABLE_ADDR. One refused
  // with 0xE0000003 or 0xE0000002 must leave TABLE_ADDR where it was and is written again at once.
  // Every answer must come from the slave, not from the interconnect's timeout after 255 clocks.
  void table_run(int c, uint32_t entry, uint32_t value, int count) {
    uint32_t table_address = channel_register(c, 0x48), table_data = channel_register(c, 0x49);
    int refused = 0, longest = 0;

    for (int i = 0; i < count; i++) {
      uint32_t data = (value + uint32_t(i)) & 0xFF;
      for (int attempt = 0;; attempt++) {
        uint64_t start = sim_time_ps;
        Result r = call(kOpWrite, int(table_data), int(data), 1);
        uint64_t took_ps = sim_time_ps - start;
        int clocks = int((took_ps + 10'000) / 20'000);
        longest = std::max(longest, clocks);
        uint32_t after = call(kOpRead, int(table_address), 1).data;
        note("ch%d table entry %03x = %02x, attempt %d: %s %08x after %d control clocks (%.2f us), TABLE_ADDR then %03x",
             c, entry, data, attempt + 1, r.err ? "err" : "ok", r.data, clocks, took_ps * 1e-6, after);

        if (clocks > 255)
          fail("ch%d table entry %03x: answered after %d control clocks, beyond the interconnect's timeout", c, entry,
               clocks);
        if (r.err && r.data != 0xE0000003 && r.data != 0xE0000002) {
          fail("ch%d table entry %03x: write refused with %08x, expected ok, err E0000003 or E0000002", c, entry, r.data);
          return;
        }
        uint32_t expected = r.err ? entry : (entry + 1) & 0x3FF;
        if (after != expected) {
          fail("ch%d table entry %03x: TABLE_ADDR %03x after the write %s, expected %03x", c, entry, after,
               r.err ? "was refused" : "was answered ok", expected);
          return;
        }
        if (!r.err) break;
        if (++refused > 4 * count) {
          fail("ch%d table entry %03x: %d refusals", c, entry, refused);
          return;
        }
      }
      checker.tables.push_back({c, int(entry >> 9), int(entry >> 8 & 1), int(entry & 0xFF), int(data)});
      if (checker.model) checker.model->write_table(c, int(entry >> 9), int(entry >> 8 & 1), int(entry & 0xFF), uint8_t(data));
      entry = (entry + 1) & 0x3FF;
    }
    note("ch%d: %d table writes, %d refused, the longest answer %d control clocks", c, count, refused, longest);
  }

  // read_unlock CLOCKS STOP_US ADDRESS VALUE...
  // A read presented at once, with the sample reference stopped for STOP_US from CLOCKS control clocks
  // after it, so the trigger PLL loses lock and the trigger domain is reset while the read may be in
  // flight. The read must give one of the values, or be refused as not ready (0xE0000002) or as a
  // snapshot not answered (0xE0000003).
  void read_unlock(const std::vector<std::string>& w) {
    if (w.size() < 5) throw std::runtime_error("read_unlock needs CLOCKS STOP_US ADDRESS VALUE...");
    int clocks = std::stoi(w[1]);
    int stop_ns = std::stoi(w[2]) * 1000;
    uint32_t address = uint32_t(std::stoul(w[3], nullptr, 0));
    std::vector<uint32_t> values;
    for (size_t i = 4; i < w.size(); i++) values.push_back(uint32_t(std::stoul(w[i], nullptr, 0)));

    call(kOpWaitCtrl, 1);
    Result r = access_stop_ref(true, address, 0, clocks, stop_ns);
    bool answered = !r.err && std::find(values.begin(), values.end(), r.data) != values.end();
    bool refused = r.err && (r.data == 0xE0000002 || r.data == 0xE0000003);
    note("reference stopped %d clocks after a read of %04x: %s %08x", clocks, address, r.err ? "err" : "ok", r.data);
    if (!answered && !refused) {
      std::string list;
      for (uint32_t v : values) list += format(" %08x", v);
      fail("reference stopped %d clocks after a read of %04x: %s %08x, expected ok with one of%s or err E0000002 or "
           "E0000003", clocks, address, r.err ? "err" : "ok", r.data, list.c_str());
    }
  }

  // expect_edge_raws CHANNEL POLARITY FIRST LAST US
  // Runs for US microseconds and fails unless the channel's chain gave an edge of that polarity at
  // every raw position from FIRST to LAST, so that the edge comparison has seen those table entries.
  void expect_edge_raws(int c, int polarity, int first, int last, uint64_t us) {
    checker.raw_seen[c][polarity].fill(0);
    for (uint64_t i = 0; i < us; i++) {
      service_rings();
      wait_ns(1000);
    }
    int missing = 0;
    uint64_t fewest = ~uint64_t(0);
    for (int raw = first; raw <= last; raw++) {
      uint64_t seen = checker.raw_seen[c][polarity][raw];
      fewest = std::min(fewest, seen);
      if (seen == 0 && ++missing <= kMaxReports)
        fail("ch%d: no %s edge at raw position %d in %llu us", c, polarity ? "rising" : "falling", raw,
             (unsigned long long)us);
    }
    note("ch%d: %s edges at raw positions %d to %d, the fewest %llu times", c, polarity ? "rising" : "falling", first,
         last, (unsigned long long)fewest);
  }

  // Control reset: the oscillator stops for 2 us, the system PLL loses lock, and the control
  // domain is reset with every other domain. The testbench master stands in for the JTAG
  // master, which answers its own host during the reset (its unit bench checks that), so a
  // transfer presented here must reach no slave and get no answer from the bus. SCRATCH must
  // read its reset value in the first clock after the reset.
  void reset_control() {
    write(kGlobalScratch, 0x5A5A1234);
    call(kOpOscStop, 2000);
    call(kOpWaitReset, 3, 1);
    Result during = call(kOpRead, int(kGlobalScratch), 2);
    if (!during.err || during.data != 0xDEAD0000)
      fail("ctrl reset: read of SCRATCH during the reset got an answer (%s %08x)", during.err ? "err" : "ok",
           during.data);
    call(kOpWaitReset, 3, 0);
    Result first = call(kOpRead, int(kGlobalScratch), 1);
    if (first.err || first.data != 0)
      fail("ctrl reset: read of SCRATCH in the first clock after the reset gave %s %08x, expected ok 00000000",
           first.err ? "err" : "ok", first.data);
    note("ctrl reset alone: during no answer, first clock after %s %08x", first.err ? "err" : "ok", first.data);
    retrain_count.fill(0);
  }

  // Capture reset of one ADC: the host asks for a training, and the sequencer holds the
  // capture domain and the buffer in reset at its start. While the sequence runs the serial
  // port and the training settings refuse writes and the other channels stay valid. The serial
  // port takes a transfer in the first control clock after the release.
  void reset_capture(int c) {
    uint32_t half_bit = read(adc_register(c, 0x0A));
    write(adc_register(c, 0x00), 3);
    call(kOpWaitReset, 8 + c, 1);
    Result port = call(kOpWrite, int(adc_register(c, 0x0B)), 0x80000100);
    if (!port.err || port.data != 0xE0000007)
      fail("adc%d reset: serial port write during the reset gave %s %08x, expected err E0000007", c,
           port.err ? "err" : "ok", port.data);
    wait_ns(10000);
    Result setting = call(kOpWrite, int(adc_register(c, 0x0A)), int(half_bit));
    if (!setting.err || setting.data != 0xE0000007)
      fail("adc%d reset: HALF_BIT write during the training gave %s %08x, expected err E0000007", c,
           setting.err ? "err" : "ok", setting.data);
    for (int other = 0; other < kChannels; other++) {
      uint32_t status = read(adc_register(other, 0x01));
      if (other != c && (status & 0x5F) != 0x4E)
        fail("adc%d reset: ch%d status %08x during it, expected running and valid", c, other, status);
    }
    call(kOpWaitReset, 8 + c, 0);

    // Presented in the control clock right after the one that saw the release
    Result first = call(kOpWrite, int(adc_register(c, 0x0B)), 0x80000100, 1);
    if (first.err) fail("adc%d reset: serial port write in the first clock after the release was refused", c);
    wait_ns(4000);
    uint32_t id = read(adc_register(c, 0x0B));
    if ((id & 0x1FF) != 0x5A) fail("adc%d reset: ADC id read after the release gave %03x", c, id & 0x1FF);
    write(adc_register(c, 0x0A), half_bit);
    note("adc%d reset alone: serial port %s %08x and HALF_BIT %s %08x during it, first clock after %s, id %02x", c,
         port.err ? "err" : "ok", port.data, setting.err ? "err" : "ok", setting.data, first.err ? "err" : "ok",
         id & 0xFF);
  }

  void drain_event_list() {
    int read_count = 0, mismatches = 0;
    while (true) {
      uint32_t status = read(kEventStatus);
      if (!(status & 1)) break;
      uint64_t index = read(kEventHead) | uint64_t(read(kEventHead + 1)) << 32;
      uint32_t word = read(kEventHead + 2);
      uint32_t value = read(kEventHead + 3);
      write(kEventPop, 1);
      int channel = (word >> 24) & 7, kind = (word >> 16) & 0x1F, field = word & 0xFF;
      if (checker.written.empty()) {
        fail("event list gave an entry that was never written: index %llu kind %d", (unsigned long long)index, kind);
        mismatches++;
        break;
      }
      auto e = checker.written.front();
      checker.written.pop_front();
      if (e.index != index || e.channel != channel || e.kind != kind || e.field != field || e.value != value) {
        mismatches++;
        if (mismatches <= kMaxReports)
          fail("event list entry %d read %llu/%d/%d/%02x/%08x, written %llu/%d/%d/%02x/%08x", read_count,
               (unsigned long long)index, channel, kind, field, value, (unsigned long long)e.index, e.channel, e.kind,
               e.field, e.value);
      }
      read_count++;
    }
    note("event list: %d entries read through the bus, %d differ from the trigger-domain writes", read_count, mismatches);
  }

  // After training: the SDRAM must be initialized and a slot allocated before
  // an arm counts. The cases of the trigger chain arm by themselves, so the
  // re-arm after every segment is switched off for them.
  void wait_drain_ready(int limit_us) {
    for (int step = 0; step < limit_us; step++) {
      uint32_t status = read(kSegStatus);
      if ((status & 0x11) == 0x11 && !(status & 0x8)) return;
      wait_ns(1000);
    }
    fail("SDRAM not initialized or no slot allocated within %d us (SEG_STATUS %08x)", limit_us, read(kSegStatus));
  }

  // Network host

  struct HostState {
    uint32_t epoch = 0;
    uint32_t last = 0;          // last wire sequence number sent in this session
    uint64_t nonce = 0;
    bool open = false;
  } host;

  template <class Ready>
  bool wait_for(Ready ready, double timeout_us) {
    uint64_t end = sim_time_ps + uint64_t(timeout_us * 1e6);
    while (!ready()) {
      if (sim_time_ps >= end) return false;
      uint64_t left_ns = (end - sim_time_ps) / 1000 + 1;
      call(kOpWaitEth, int(std::min<uint64_t>(left_ns, 2000)));
    }
    return true;
  }

  void wait_link(int limit_us) {
    call(kOpWaitReset, 2, 0);
    for (int step = 0; step < limit_us; step++) {
      uint32_t clocks = read(0x0005);
      if ((clocks & 4) && !(clocks & 0xC00)) return;
      wait_ns(1000);
    }
    fail("Ethernet PLL not locked or Ethernet domain still in reset after %d us", limit_us);
  }

  bool next_reply(net::Reply& r, double timeout_us, const char* what) {
    if (!wait_for([] { return !network.replies.empty(); }, timeout_us)) {
      fail("no reply to %s within %.0f us", what, timeout_us);
      return false;
    }
    r = network.replies.front();
    network.replies.pop_front();
    return true;
  }

  // One command and its reply, with the next sequence number
  bool transact(uint8_t opcode, const net::Bytes& body, net::Reply& r, double timeout_us = 400) {
    uint32_t sequence = ++host.last;
    network.send_udp(net::command(opcode, host.epoch, sequence, body));
    char what[64];
    std::snprintf(what, sizeof what, "command %02x sequence %u", opcode, sequence);
    if (!next_reply(r, timeout_us, what)) return false;
    if (r.sequence != sequence || r.epoch != host.epoch || r.opcode != (opcode | 0x80)) {
      fail("reply to %s has opcode %02x epoch %u sequence %u, expected %02x %u %u", what, r.opcode, r.epoch,
           r.sequence, opcode | 0x80, host.epoch, sequence);
      return false;
    }
    return true;
  }

  void host_open(uint64_t nonce, uint32_t base) {
    net::Bytes body;
    net::put32(body, uint32_t(nonce >> 32));
    net::put32(body, uint32_t(nonce));
    network.send_udp(net::command(net::kOpen, 0, base, body));
    net::Reply r;
    if (!next_reply(r, 400, "OPEN")) return;
    if (r.opcode != 0x81 || r.status != net::kOk || r.sequence != base)
      fail("OPEN answered opcode %02x status %s sequence %u, expected 81 OK %u", r.opcode, net::status_name(r.status),
           r.sequence, base);
    host.epoch = r.epoch;
    host.last = base;
    host.nonce = nonce;
    host.open = true;
    note("session open, epoch %u, base %u", r.epoch, base);
  }

  uint32_t udp_read(uint32_t address, int expect_status = net::kOk) {
    net::Bytes body;
    net::put16(body, uint16_t(address));
    net::put16(body, 0);
    net::Reply r;
    if (!transact(net::kRegRead, body, r)) return 0xDEAD0000;
    if (r.status != expect_status)
      fail("REG_READ of %04x answered %s, expected %s", address, net::status_name(r.status), net::status_name(expect_status));
    if (r.body.size() != 4) {
      fail("REG_READ reply body of %zu bytes", r.body.size());
      return 0xDEAD0000;
    }
    return net::get32(r.body, 0);
  }

  void udp_write(uint32_t address, uint32_t value, int expect_status = net::kOk) {
    net::Bytes body;
    net::put16(body, uint16_t(address));
    net::put16(body, 0);
    net::put32(body, value);
    net::Reply r;
    if (!transact(net::kRegWrite, body, r)) return;
    if (r.status != expect_status)
      fail("REG_WRITE of %04x = %08x answered %s, expected %s", address, value, net::status_name(r.status),
           net::status_name(expect_status));
  }

  void arp() {
    network.arp_replies.clear();
    network.send(net::arp_request(network.host, network.image.ip));
    if (!wait_for([] { return !network.arp_replies.empty(); }, 100)) {
      fail("no ARP reply within 100 us");
      return;
    }
    const net::Parsed& p = network.arp_replies.front();
    if (p.arp_sender_mac != network.image.mac || p.arp_sender_ip != network.image.ip ||
        p.arp_target_mac != network.host.mac || p.arp_target_ip != network.host.ip)
      fail("ARP reply says %012llx is %08x to %012llx %08x", (unsigned long long)p.arp_sender_mac, p.arp_sender_ip,
           (unsigned long long)p.arp_target_mac, p.arp_target_ip);
    network.arp_replies.pop_front();
    note("ARP reply from %012llx", (unsigned long long)network.image.mac);
  }

  void ping(int length, uint16_t sequence) {
    net::Bytes data(size_t(length), 0);
    for (int i = 0; i < length; i++) data[size_t(i)] = uint8_t(i * 7 + sequence);
    network.echo_replies.clear();
    network.send(net::echo_request(network.host, network.image, 0x4242, sequence, data, network.ip_id++));
    if (!wait_for([] { return !network.echo_replies.empty(); }, 60 + length * 0.05)) {
      fail("no echo reply to a ping of %d bytes", length);
      return;
    }
    const net::Parsed& p = network.echo_replies.front();
    if (planted("echo")) data[0] ^= 1;
    if (p.ident != 0x4242 || p.echo_sequence != sequence || p.payload != data)
      fail("echo reply with ident %04x sequence %u and %zu bytes, expected %04x %u %d", p.ident, p.echo_sequence,
           p.payload.size(), 0x4242, sequence, length);
    network.echo_replies.pop_front();
  }

  // A REG_READ of NET_ID that the image must drop, and the counter that must count it
  void dropped_frame(const std::string& kind) {
    net::Bytes body;
    net::put16(body, uint16_t(kNetId));
    net::put16(body, 0);
    net::Bytes datagram = net::command(net::kRegRead, host.epoch, host.last + 1, body);
    net::Address host_address = network.host, image_address = network.image;
    bool bad_fcs = false;
    int error_at = -1;
    uint32_t counter = kRxDropped;
    if (kind == "fcs") {
      bad_fcs = true;
      counter = kRxFcsErrors;
    } else if (kind == "rx_er") {
      error_at = 30;
      counter = kRxFcsErrors;
    } else if (kind == "mac") {
      image_address.mac ^= 0x010000000000ull ^ 0x000000000001ull;
    } else if (kind == "ip") {
      image_address.ip ^= 1;
      counter = kParserDropped;
    } else if (kind == "port") {
      image_address.port ^= 1;
      counter = kParserDropped;
    } else if (kind == "udp_checksum") {
      counter = kParserDropped;
    } else {
      throw std::runtime_error("unknown frame fault " + kind);
    }
    net::Bytes frame = net::udp_frame(host_address, image_address, datagram, network.ip_id++);
    if (kind == "udp_checksum") frame[14 + 20 + 6] ^= 0x5A;
    uint32_t before = read(counter);
    size_t replies = network.replies.size();
    network.send(frame, bad_fcs, error_at);
    wait_for([] { return false; }, 40);
    if (network.replies.size() != replies) fail("frame with a %s fault was answered", kind.c_str());
    uint32_t after = read(counter);
    if (after != before + (planted("counter") ? 2u : 1u))
      fail("frame with a %s fault: counter %04x went from %u to %u, expected one more", kind.c_str(), counter, before, after);
    note("frame with a %s fault dropped, counter %04x now %u", kind.c_str(), counter, after);
  }

  // Segments

  struct Segment {
    net::Name name;
    Accepted trigger;
    uint64_t base = 0;
    uint32_t bytes = 0;        // header and records
    bool bound = false;
  };
  std::map<std::string, Segment> segments;
  uint32_t payload = 8192;
  uint32_t lease_timeout_ms = 1000;

  uint32_t stride_rows() { return read(kSlotStride) & 0xFFFF; }

  // The slot whose header in the SDRAM carries this trigger
  bool bind(Segment& s, bool quiet = false) {
    uint32_t stride = stride_rows(), slots = read(kSlotsUsed) & 0xFFFF;
    int found = -1;
    uint32_t generation = 0;
    for (uint32_t slot = 0; slot < slots; slot++) {
      uint64_t base = uint64_t(slot) * stride * 2048;
      net::Bytes h = shadow(base, 48);
      if (net::le32(h, 0) != 0x4B534547 || net::le64(h, 16) != s.trigger.index) continue;
      if (found < 0 || net::le32(h, 12) > generation) {
        found = int(slot);
        generation = net::le32(h, 12);
        s.base = base;
        s.bytes = net::le16(h, 6) + 4 * s.trigger.length;
      }
    }
    if (found < 0) {
      if (quiet) return false;
      std::string held;
      for (uint32_t slot = 0; slot < slots; slot++) {
        net::Bytes h = shadow(uint64_t(slot) * stride * 2048, 48);
        if (net::le32(h, 0) != 0x4B534547) continue;
        held += format(" slot %u generation %u trigger %llu source %u mode %u pre %u length %u record_start %llu;", slot,
                       net::le32(h, 12), (unsigned long long)net::le64(h, 16), h[25], h[26], net::le32(h, 28),
                       net::le32(h, 32), (unsigned long long)net::le64(h, 40));
      }
      fail("no slot in the SDRAM holds the header of trigger %llu, headers:%s", (unsigned long long)s.trigger.index,
           held.empty() ? " none" : held.c_str());
      return false;
    }
    s.name.slot = uint16_t(found);
    s.name.generation = generation;
    s.bound = true;
    return true;
  }

  net::Bytes shadow(uint64_t base, size_t length) {
    net::Bytes b(length);
    for (size_t i = 0; i < length; i++) b[i] = sdram.byte(base + i);
    return b;
  }

  // Fills the event list with system SET entries and leaves it unread from here on
  void events_unread(int writes) {
    checker.list_unread = true;
    uint32_t pre = read(kTrigPre);
    for (int i = 0; i < writes; i++) write(kTrigPre, pre);
    note("event list filled with %d writes of PRE and left unread", writes);
  }

  void arm_when_ready() {
    wait_drain_ready(400);
    if (!(read(0x0101) & 2)) write(kTrigControl, 1);
    wait_clocks(8);
  }

  // A forced trigger, drained into a slot
  void make_segment(const std::string& label) {
    arm_when_ready();
    size_t before = checker.accepted.size();
    uint32_t count = read(kSegments);
    write(kTrigControl, 2);
    for (int i = 0; i < 200 && checker.accepted.size() <= before; i++) wait_ns(250);
    if (checker.accepted.size() <= before) {
      fail("segment %s: forced trigger not accepted within 50 us", label.c_str());
      return;
    }
    Segment s;
    s.trigger = checker.accepted.back();
    int limit_us = 200 + int(s.trigger.length / 50);
    int waited = 0;
    while (read(kSegments) == count && waited < limit_us) {
      wait_ns(2000);
      waited += 2;
    }
    if (read(kSegments) == count) {
      fail("segment %s: not completed %d us after its trigger", label.c_str(), limit_us);
      return;
    }
    s.trigger = checker.accepted[before];
    if (!bind(s)) return;
    segments[label] = s;
    net::Bytes content = shadow(s.base, s.bytes);
    int differences = check_segment(content, s, ("SDRAM copy of segment " + label).c_str());
    note("segment %s is slot %u generation %u, %u bytes, trigger %llu, %d differences in the SDRAM", label.c_str(),
         s.name.slot, s.name.generation, s.bytes, (unsigned long long)s.trigger.index, differences);
  }

  // Everything a segment holds, against what the testbench saw enter the chains
  int check_segment(const net::Bytes& seg, const Segment& s, const char* where) {
    const Accepted& a = s.trigger;
    int differences = 0;
    auto differ = [&](const char* field, uint64_t got, uint64_t expected) {
      if (got == expected) return;
      differences++;
      if (differences <= kMaxReports)
        fail("%s: %s is %llx, expected %llx", where, field, (unsigned long long)got, (unsigned long long)expected);
    };
    if (seg.size() < 160) {
      fail("%s: only %zu bytes", where, seg.size());
      return 1;
    }
    uint32_t header_bytes = net::le16(seg, 6);
    uint64_t record_start = a.index - a.pre;
    differ("magic", net::le32(seg, 0), 0x4B534547);
    differ("version", net::le16(seg, 4), 1);
    differ("header_bytes % 16", header_bytes % 16, 0);
    differ("slot", net::le32(seg, 8), s.name.slot);
    differ("generation", net::le32(seg, 12), s.name.generation);
    differ("trigger_index", net::le64(seg, 16), a.index + (planted("header") ? 1 : 0));
    differ("trigger_frac", seg[24], uint64_t(a.frac));
    differ("source", seg[25], uint64_t(a.source));
    differ("mode", seg[26], uint64_t(a.mode));
    differ("pre", net::le32(seg, 28), a.pre);
    differ("length", net::le32(seg, 32), a.length);
    differ("sequence_distance", net::le32(seg, 36),
           (a.mode == kModeSequence ? a.distance : 0) + (planted("distance") ? 1 : 0));
    differ("record_start", net::le64(seg, 40), record_start);
    uint32_t event_count = net::le32(seg, 144), symbol_count = net::le32(seg, 148);
    differ("header_bytes", header_bytes, 160 + 16ull * (event_count + symbol_count));
    if (header_bytes > 8192 || event_count > 256) differ("header_bytes within 8192", header_bytes, 8192);
    if (seg.size() < header_bytes + 4ull * a.length) {
      fail("%s: %zu bytes, the header and records need %llu", where, seg.size(),
           (unsigned long long)(header_bytes + 4ull * a.length));
      return differences + 1;
    }

    // Channel status and records
    int sample_faults = 0;
    uint64_t compared = 0;
    for (int c = 0; c < kChannels; c++) {
      uint64_t invalid = 0, first_invalid = ~0ull;
      for (uint64_t k = 0; k < a.length; k++) {
        uint64_t index = record_start + k;
        auto found = checker.entered_of(a.run, c).find(index >> 3);
        if (found == checker.entered_of(a.run, c).end()) {
          if (!invalid) first_invalid = index;
          invalid++;
          continue;
        }
        uint8_t got = seg[header_bytes + size_t(c) * a.length + k];
        uint8_t expected = found->second[index & 7];
        if (planted("sample") && c == 2 && k == a.length / 2) expected ^= 0x10;
        compared++;
        if (got != expected) {
          sample_faults++;
          if (sample_faults <= kMaxReports)
            fail("%s: ch%d sample %llu (offset %lld from the trigger) is %02x, the ADC sent %02x", where, c,
                 (unsigned long long)index, (long long)(index - a.index), got, expected);
        }
      }
      size_t entry = 80 + 16 * size_t(c);
      char field[48];
      std::snprintf(field, sizeof field, "ch%d every-sample-valid flag", c);
      differ(field, seg[entry] & 1, invalid == 0);
      std::snprintf(field, sizeof field, "ch%d invalid_samples", c);
      differ(field, net::le32(seg, entry + 4), invalid);
      std::snprintf(field, sizeof field, "ch%d first_invalid", c);
      differ(field, net::le64(seg, entry + 8), first_invalid);
    }
    differences += sample_faults;

    // Events: the entries written from the arm to the freeze inside the window.
    // Whether the copy keeps the ARM entry that restarted it is left open.
    std::vector<Checker::ListEntry> expected;
    size_t end = a.frozen_seen ? a.freeze_event : checker.event_log.size();
    for (size_t i = a.arm_event; i < end && i < checker.event_log.size(); i++) {
      const auto& e = checker.event_log[i];
      if (e.index - record_start < a.length) expected.push_back(e);   // the record may hold the carry of 2^64
    }
    std::vector<Checker::ListEntry> listed;
    for (uint32_t i = 0; i < event_count && 160 + 16 * (i + 1) <= seg.size(); i++) {
      size_t at = 160 + 16 * size_t(i);
      uint32_t word = net::le32(seg, at + 8);
      listed.push_back({net::le64(seg, at), int(word >> 24) & 7, int(word >> 16) & 0x1F, int(word & 0xFF),
                        net::le32(seg, at + 12)});
    }
    if (!listed.empty() && !expected.empty() && expected.front().kind == 4 && listed.front().kind != 4)
      expected.erase(expected.begin());
    if (planted("event") && !expected.empty()) expected.back().value ^= 1;
    bool events_same = listed.size() == expected.size();
    for (size_t i = 0; events_same && i < listed.size(); i++) {
      const auto &x = listed[i], &y = expected[i];
      events_same = x.index == y.index && x.channel == y.channel && x.kind == y.kind && x.field == y.field && x.value == y.value;
    }
    if (checker.list_unread && a.pre < a.length) {
      bool trigger_listed = false;
      for (auto& e : listed) trigger_listed |= e.kind == 6 && e.index == a.index;
      if (!trigger_listed) {
        differences++;
        fail("%s: no TRIGGER entry of index %llu among the %u events", where, (unsigned long long)a.index, event_count);
      }
    }
    if (!events_same) {
      differences++;
      std::string text;
      for (auto& e : listed) text += format(" %llu/%d/%d/%02x/%x", (unsigned long long)e.index, e.channel, e.kind, e.field, e.value);
      text += " | expected";
      for (auto& e : expected) text += format(" %llu/%d/%d/%02x/%x", (unsigned long long)e.index, e.channel, e.kind, e.field, e.value);
      fail("%s: %u events differ from the event list:%s", where, event_count, text.c_str());
    }

    // Symbols: each channel's newest first, a run of what its decoder gave since the arm
    uint32_t share = (502 - std::min<uint32_t>(event_count, 502)) / 4;
    size_t at = 160 + 16 * size_t(event_count);
    int symbol_faults = 0;
    for (int c = 0; c < kChannels; c++) {
      const auto& log = checker.symbol_log[c];
      size_t from = a.arm_symbol[c], to = a.frozen_seen ? a.freeze_symbol[c] : log.size();
      size_t recorded = to > from ? to - from : 0;
      uint32_t count = 0;
      while (at + 16 <= 160 + 16ull * (event_count + symbol_count) && at + 16 <= seg.size() && seg[at] == c) {
        count++;
        at += 16;
      }
      uint32_t expected_count = uint32_t(std::min<size_t>(share, std::min<size_t>(recorded, 512)));
      if (count + 2 < expected_count || count > expected_count + 2) {
        symbol_faults++;
        fail("%s: ch%d has %u symbols, expected about %u (share %u, %zu decoded from the arm to the freeze)", where, c,
             count, expected_count, share, recorded);
      }
      // The newest entry is one of the last few decoded before the freeze
      size_t first = at - 16 * size_t(count);
      if (count == 0) continue;
      auto entry_matches = [&](size_t offset, const SymbolEntry& e) {
        uint16_t bits = net::le16(seg, offset + 4) ^ (planted("symbol") && offset == first + 16 ? 0x100 : 0);
        return net::le16(seg, offset + 2) == e.code && (bits & 0xFF) == e.data && ((bits >> 8) & 1) == e.k &&
               ((bits >> 9) & 1) == e.disp_err && ((bits >> 10) & 1) == e.code_err &&
               net::le32(seg, offset + 8) == e.start;
      };
      long anchor = -1;
      for (long i = long(std::min(to + 4, log.size())) - 1; i >= long(from) && i >= long(to) - 8; i--)
        if (entry_matches(first, log[size_t(i)])) {
          anchor = i;
          break;
        }
      if (anchor < 0) {
        symbol_faults++;
        fail("%s: ch%d newest symbol (code %03x start %08x) is not among the last decoded before the freeze", where, c,
             net::le16(seg, first + 2), net::le32(seg, first + 8));
        continue;
      }
      for (uint32_t n = 1; n < count; n++) {
        long i = anchor - long(n);
        if (i < long(from) || !entry_matches(first + 16 * n, log[size_t(i)])) {
          symbol_faults++;
          fail("%s: ch%d symbol %u of the header is not the next older symbol decoded", where, c, n);
          break;
        }
      }
    }
    differences += symbol_faults;
    if (at != 160 + 16ull * (event_count + symbol_count)) {
      differences++;
      fail("%s: symbol entries are not grouped by channel in order", where);
    }
    differences += check_header_status(seg, s, where);
    note("%s: %llu samples compared, %d differences, %u events, %u symbols", where, (unsigned long long)compared,
         differences, event_count, symbol_count);
    return differences;
  }

  // Matched symbols and channel status flags 1 to 3 of a header. The symbols
  // and the loop and aligner state come from the reference, the retrains from
  // the RETRAIN entries of the event list. A state change or retrain within
  // 64 blocks of a boundary cannot be decided from outside, so it fails.
  int check_header_status(const net::Bytes& seg, const Segment& s, const char* where) {
    constexpr uint64_t kMargin = 64;
    const Accepted& a = s.trigger;
    int differences = 0;
    auto differ = [&](const std::string& field, uint64_t got, uint64_t expected) {
      if (got == expected) return;
      differences++;
      fail("%s: %s is %llx, expected %llx", where, field.c_str(), (unsigned long long)got, (unsigned long long)expected);
    };

    // Matched symbols of the source, the last one the trigger symbol
    int count = 0;
    if (a.source < kChannels) {
      if (a.mode == 1) count = std::min(16, std::max(1, a.pattern_length));
      else if (a.mode == kModeSequence) count = std::min(8, std::max(1, a.pattern_length));
      else if (a.mode >= 2 && a.mode <= 4) count = 1;
    }
    std::vector<uint16_t> expected(16, 0);
    if (count > 0) {
      const auto& log = checker.model_symbols[size_t(a.source)];
      uint32_t stop = uint32_t(a.index << 8 | uint64_t(a.frac));
      long last = -1;
      for (long i = long(log.size()) - 1; i >= 0 && last < 0; i--)
        if (log[size_t(i)].stop == stop) last = i;
      if (last < long(count) - 1) {
        fail("%s: the reference holds no %d symbols of ch%d that end at the trigger time %08x", where, count,
             a.source, stop);
        return 1;
      }
      for (int k = 0; k < count; k++) {
        const dso::SymbolRecord& r = log[size_t(last - count + 1 + k)];
        expected[size_t(k)] = uint16_t(r.code_err << 10 | r.disp_err << 9 | r.k << 8 | r.data);
      }
      if (planted("matched")) expected[0] ^= 1;
    }
    differ("pattern_length", seg[27], uint64_t(count));
    for (int k = 0; k < 16; k++) differ(format("matched symbol %d", k), net::le16(seg, 48 + 2 * size_t(k)), expected[size_t(k)]);

    // Flags of every channel: bit 1 retrained during the record, bit 2 loop acquired and bit 3 aligner locked at the acceptance
    uint64_t record_start = a.index - a.pre, record_end = record_start + a.length - 1;
    uint64_t accepted = a.release * 8 + 7;
    uint64_t retrain_end = std::max(record_end, accepted);
    for (int c = 0; c < kChannels; c++) {
      bool retrained = false, acquired = false, locked = false;
      for (const auto& e : checker.event_log) {
        if (e.kind != 7 || e.channel != c) continue;
        bool near = (e.index + kMargin * 8 > record_start && e.index < record_start + kMargin * 8) ||
                    (e.index + kMargin * 8 > retrain_end && e.index < retrain_end + kMargin * 8);
        if (near) {
          differences++;
          fail("%s: ch%d retrained at index %llu, within %llu blocks of the record's bounds %llu and %llu", where, c,
               (unsigned long long)e.index, (unsigned long long)kMargin, (unsigned long long)record_start,
               (unsigned long long)retrain_end);
        }
        if (e.index >= record_start && e.index <= retrain_end) retrained = true;
      }
      for (const auto& change : checker.status_changes[size_t(c)]) {
        int64_t before = int64_t(((a.release - change.block) & kBlockMask) << 3) >> 3;
        if (before > -int64_t(kMargin) && before < int64_t(kMargin)) {
          differences++;
          fail("%s: ch%d loop or aligner changed at block %llu, within %llu blocks of the acceptance at block %llu", where,
               c, (unsigned long long)change.block, (unsigned long long)kMargin, (unsigned long long)a.release);
        }
        if (before >= 0) {
          acquired = change.acquired;
          locked = change.locked;
        }
      }
      if (planted("status") && c == kChannels - 1) acquired = !acquired;
      uint8_t flags = seg[80 + 16 * size_t(c)];
      uint64_t want = uint64_t(retrained) << 1 | uint64_t(acquired) << 2 | uint64_t(locked) << 3;
      differ(format("ch%d flags bits 1 to 7", c), flags & 0xFE, want);
      differ(format("ch%d reserved status bytes", c), net::le32(seg, 80 + 16 * size_t(c)) >> 8, 0);
      header_flags[size_t(c)] = flags;
    }
    return differences;
  }

  // Flags of the last header checked, for a case that wants given states
  std::array<uint8_t, kChannels> header_flags{};

  void expect_header_flags(const std::vector<uint64_t>& wanted, uint64_t mask = 0xFF) {
    for (int c = 0; c < kChannels; c++)
      if ((header_flags[size_t(c)] & mask) != (wanted[size_t(c)] & mask))
        fail("ch%d header flags %02x, the case wants %02llx%s", c, header_flags[size_t(c)],
             (unsigned long long)wanted[size_t(c)],
             mask == 0xFF ? "" : format(" in the bits of %02llx", (unsigned long long)mask).c_str());
  }

  // Data frames of one burst, in offset order, into the segment image
  bool collect_burst(uint32_t sequence, const Segment& s, uint32_t offset, uint32_t length, net::Bytes& image,
                     double timeout_us) {
    uint32_t at = offset, end = offset + length;
    while (at < end) {
      if (!wait_for([] { return !network.frames.empty(); }, timeout_us)) {
        fail("burst of sequence %u: no data frame for offset %u within %.0f us", sequence, at, timeout_us);
        return false;
      }
      net::DataFrame d = network.frames.front();
      network.frames.pop_front();
      uint32_t expected_length = std::min(payload, end - at);
      if (!(d.name == s.name) || d.offset != at || d.sequence != uint16_t(sequence) || d.error ||
          d.payload.size() != expected_length || d.last != (at + expected_length == end)) {
        fail("data frame of slot %u generation %u offset %u sequence %u with %zu bytes%s%s, expected %u %u %u %u "
             "with %u bytes%s", d.name.slot, d.name.generation, d.offset, d.sequence, d.payload.size(),
             d.last ? " last" : "", d.error ? " error" : "", s.name.slot, s.name.generation, at, uint16_t(sequence),
             expected_length, at + expected_length == end ? " last" : "");
        return false;
      }
      if (image.size() < end) image.resize(end);
      std::copy(d.payload.begin(), d.payload.end(), image.begin() + at);
      at += expected_length;
    }
    return true;
  }

  net::Bytes read_body(const net::Name& name, uint32_t offset, uint32_t length, const net::Name* release) {
    net::Bytes body;
    net::put_name(body, name);
    net::put32(body, offset);
    net::put32(body, length);
    net::put32(body, release ? 1 : 0);
    net::put_name(body, release ? *release : net::Name{});
    return body;
  }

  // The whole segment over UDP, in two reads, checked sample by sample and against the SDRAM
  void read_segment(const std::string& label, bool release) {
    auto found = segments.find(label);
    if (found == segments.end()) throw std::runtime_error("no segment " + label);
    const Segment& s = found->second;
    uint32_t first = (160 + 4 * s.trigger.length + 7) & ~7u;
    net::Reply r;
    net::Bytes image;
    if (!transact(net::kRead, read_body(s.name, 0, first, nullptr), r)) return;
    if (r.status != net::kOk) {
      fail("READ of segment %s answered %s", label.c_str(), net::status_name(r.status));
      return;
    }
    uint32_t sequence = host.last;
    if (!collect_burst(sequence, s, 0, first, image, 400)) return;
    uint32_t total = (net::le16(image, 6) + 4 * s.trigger.length + 7) & ~7u;
    if (total > first) {
      if (!transact(net::kRead, read_body(s.name, first, total - first, nullptr), r)) return;
      if (r.status != net::kOk) {
        fail("second READ of segment %s answered %s", label.c_str(), net::status_name(r.status));
        return;
      }
      if (!collect_burst(host.last, s, first, total - first, image, 400)) return;
    }
    check_segment(image, s, ("segment " + label + " over UDP").c_str());
    net::Bytes stored = shadow(s.base, image.size());
    if (planted("copy")) stored[stored.size() - 1] ^= 1;
    if (stored != image) fail("segment %s over UDP differs from the SDRAM copy", label.c_str());
    if (release) {
      net::Bytes body;
      net::put_name(body, s.name);
      if (transact(net::kRelease, body, r) && r.status != net::kOk)
        fail("RELEASE of segment %s answered %s", label.c_str(), net::status_name(r.status));
    }
  }

  // Layout for segments of a given length, and every slot freed
  void seg_layout(uint32_t slots, uint32_t overwrite, uint32_t length, uint32_t frame_payload, uint32_t timeout_ms) {
    write(kTrigPre, length / 2);
    write(kTrigLength, length);
    write(kSlotCount, slots);
    write(kOverwrite, overwrite);
    write(kLeaseTimeout, timeout_ms);
    write(kFramePayload, frame_payload);
    payload = read(kFramePayload);
    lease_timeout_ms = timeout_ms;
    write(kSegClear, 1);
    wait_drain_ready(400);
    note("segment layout: %u slots of %u rows, length %u, payload %u", read(kSlotsUsed), stride_rows(), length, payload);
  }

  // Protocol cases of the host protocol specification

  struct Sent {
    uint8_t opcode = 0;
    std::string name;
    uint32_t first = 0, last = 0;
  };

  void run_protocol(const std::string& file) {
    std::ifstream in(file);
    if (!in) throw std::runtime_error("cannot read " + file);
    std::map<uint32_t, Sent> sent;                 // by wire sequence
    std::map<uint32_t, net::Bytes> held;            // datagrams held back, by case sequence
    std::map<uint32_t, uint32_t> wire;              // case sequence to wire sequence
    uint32_t offset = 0;                            // side commands of the testbench in this session
    uint32_t frames_per_segment = 2;
    int programs_at_start = flash_monitor.programs;
    std::string text;
    int line_number = 0;
    while (std::getline(in, text)) {
      line_number++;
      auto hash = text.find('#');
      if (hash != std::string::npos) text.erase(hash);
      std::istringstream stream(text);
      std::vector<std::string> w;
      for (std::string word; stream >> word;) w.push_back(word);
      if (w.empty()) continue;
      bool lost = w.back() == "lost", late = w.back() == "late";
      if (lost || late) w.pop_back();
      auto number = [&](size_t i) -> uint32_t {
        if (i >= w.size()) throw std::runtime_error(format("%s:%d: missing argument", file.c_str(), line_number));
        return uint32_t(std::stoul(w[i], nullptr, 0));
      };
      auto name_of = [&](const std::string& label) -> net::Name {
        auto found = segments.find(label);
        if (found == segments.end()) throw std::runtime_error(format("%s:%d: no segment %s", file.c_str(), line_number, label.c_str()));
        return found->second.name;
      };
      const std::string& step = w[0];
      if (step == "config") {
        uint32_t slots = 512, overwrite = 0, timeout = 1000;
        for (size_t i = 1; i < w.size(); i++) {
          auto equal = w[i].find('=');
          std::string key = w[i].substr(0, equal);
          uint32_t value = uint32_t(std::stoul(w[i].substr(equal + 1), nullptr, 0));
          if (key == "slots") slots = value;
          else if (key == "overwrite") overwrite = value;
          else if (key == "frames") frames_per_segment = value;
          else if (key == "lease_timeout_ms") timeout = value;
          else throw std::runtime_error("unknown setting " + key);
        }
        // Records of frames x 1,024 bytes, so the frames asked for lie within the segment after any header
        seg_layout(slots, overwrite, frames_per_segment * 256, 1024, timeout);
        write(kSegControl, 1);
      } else if (step == "segment") {
        make_segment(w.at(1));
      } else if (step == "open") {
        uint32_t base = number(1);
        uint64_t nonce = std::stoull(w.at(2), nullptr, 0);
        net::Bytes body;
        net::put32(body, uint32_t(nonce >> 32));
        net::put32(body, uint32_t(nonce));
        offset = 0;
        wire[base] = base;
        sent[base] = Sent{net::kOpen};
        host.nonce = nonce;
        host.last = base;
        network.send_udp(net::command(net::kOpen, 0, base, body));
      } else if (step == "send") {
        uint32_t sequence = number(1);
        uint32_t on_wire = sequence + offset;
        wire[sequence] = on_wire;
        host.last = std::max(host.last, on_wire);
        const std::string& command = w.at(2);
        Sent record;
        net::Bytes body;
        if (command == "LIST") {
          record.opcode = net::kList;
          net::put16(body, 0);
          net::put16(body, 0);
        } else if (command == "READ") {
          record.opcode = net::kRead;
          record.name = w.at(3);
          record.first = number(4);
          record.last = number(5);
          net::Name release{};
          bool with_release = w.size() > 6 && w[6].rfind("release=", 0) == 0;
          if (with_release) release = name_of(w[6].substr(8));
          body = read_body(name_of(record.name), record.first * payload, (record.last - record.first + 1) * payload,
                           with_release ? &release : nullptr);
        } else if (command == "RELEASE") {
          record.opcode = net::kRelease;
          net::put_name(body, name_of(w.at(3)));
        } else if (command == "FLASH_PROGRAM") {
          record.opcode = net::kFlashProgram;
          uint32_t page = number(3);
          net::put32(body, page * 256);
          for (int i = 0; i < 256; i++) body.push_back(flash_pattern(page, i));
        } else {
          throw std::runtime_error("unknown command " + command);
        }
        sent[on_wire] = record;
        net::Bytes datagram = net::command(record.opcode, host.epoch, on_wire, body);
        if (late) held[sequence] = datagram;
        else if (!lost) network.send_udp(datagram);
      } else if (step == "deliver") {
        if (w.size() == 2) {
          auto found = held.find(number(1));
          if (found == held.end()) throw std::runtime_error("nothing held for " + w[1]);
          network.send_udp(found->second);
          held.erase(found);
        }
      } else if (step == "reply") {
        uint32_t sequence = number(1);
        uint32_t on_wire = wire.count(sequence) ? wire[sequence] : sequence;
        int status = net::status_code(w.at(2));
        int release_status = w.size() > 3 ? net::status_code(w[3]) : -1;
        if (status < 0 || (w.size() > 3 && release_status < 0)) throw std::runtime_error("unknown status in " + text);
        const Sent& command = sent[on_wire];
        double timeout = command.opcode >= net::kFlashErase ? 8000 : 600;
        net::Reply r;
        if (!next_reply(r, timeout, format("sequence %u", sequence).c_str())) return;
        if (command.opcode == net::kOpen && r.status == net::kOk) {
          host.epoch = r.epoch;
          host.open = true;
        }
        bool release_matches = release_status < 0 || r.release_status == release_status;
        if (r.sequence != on_wire || r.status != status || !release_matches || r.opcode != (command.opcode | 0x80))
          fail("%s:%d: reply with opcode %02x sequence %u status %s release %s, expected %02x %u %s %s", file.c_str(),
               line_number, r.opcode, r.sequence, net::status_name(r.status), net::status_name(r.release_status),
               command.opcode | 0x80, on_wire, w[2].c_str(), release_status >= 0 ? w[3].c_str() : "-");
        if (command.opcode == net::kList && r.status == net::kOk) check_list(r);
        note("reply %u (%u on the wire) %s %s", sequence, r.sequence, net::status_name(r.status),
             release_status >= 0 ? net::status_name(r.release_status) : "");
      } else if (step == "frame") {
        const std::string& label = w.at(1);
        uint32_t frame = number(2);
        const Segment& s = segments.at(label);
        if (!wait_for([] { return !network.frames.empty(); }, 600)) {
          fail("%s:%d: no data frame within 600 us", file.c_str(), line_number);
          return;
        }
        net::DataFrame d = network.frames.front();
        network.frames.pop_front();
        note("data frame of slot %u generation %u offset %u sequence %u%s, %zu bytes, arrived at %.3f us", d.name.slot,
             d.name.generation, d.offset, d.sequence, d.last ? " last" : "", d.payload.size(), d.time_ps * 1e-6);
        uint32_t at = frame * payload;
        net::Bytes expected = shadow(s.base + at, std::min<uint32_t>(payload, s.bytes - at));
        if (planted("frame") && frame == 1) expected[100] ^= 0x01;
        // The frame ends its burst when no later frame of the same read follows
        bool last = false;
        for (auto& [sequence, command] : sent)
          if (uint16_t(sequence) == d.sequence && command.opcode == net::kRead && command.name == label)
            last = frame == command.last;
        if (!(d.name == s.name) || d.offset != at || d.error || d.payload != expected || d.last != last)
          fail("%s:%d: data frame of slot %u generation %u offset %u sequence %u%s%s with %zu bytes, expected %s frame "
               "%u at %u (slot %u generation %u)%s%s", file.c_str(), line_number, d.name.slot, d.name.generation,
               d.offset, d.sequence,
               d.last ? " last" : "", d.error ? " error" : "", d.payload.size(), label.c_str(), frame, at, s.name.slot,
               s.name.generation, last ? " last" : "", difference(d.payload, expected, at, s).c_str());
      } else if (step == "restart") {
        host = HostState{};
        offset = 0;
      } else if (step == "wait") {
        if (w.at(1) != "lease_timeout") throw std::runtime_error("unknown wait " + w[1]);
        wait_for([] { return false; }, lease_timeout_ms * kLeaseMillisecondUs + 20);
      } else if (step == "expect") {
        for (size_t i = 1; i < w.size(); i++) {
          auto equal = w[i].find('=');
          std::string key = w[i].substr(0, equal);
          int value = std::stoi(w[i].substr(equal + 1));
          int got = 0;
          if (key == "flash_programs") {
            got = flash_monitor.programs - programs_at_start;
          } else if (key == "leases") {
            // A LIST of the testbench's own, which moves the case's later sequence numbers up by one
            got = count_leases();
            offset++;
          } else {
            throw std::runtime_error("unknown count " + key);
          }
          if (got != value) fail("%s:%d: %s is %d, expected %d", file.c_str(), line_number, key.c_str(), got, value);
        }
      } else {
        throw std::runtime_error(format("%s:%d: unknown step %s", file.c_str(), line_number, step.c_str()));
      }
    }
    if (!network.replies.empty()) fail("%s: %zu replies left over at the end", file.c_str(), network.replies.size());
    if (!network.frames.empty()) fail("%s: %zu data frames left over at the end", file.c_str(), network.frames.size());
  }


  // Where a payload first differs from the SDRAM copy, and where in the slot its bytes come from instead
  std::string difference(const net::Bytes& got, const net::Bytes& expected, uint32_t offset, const Segment& s) {
    size_t i = 0;
    while (i < got.size() && i < expected.size() && got[i] == expected[i]) i++;
    if (i == got.size() && i == expected.size()) return "";
    std::string text = format(", data differ from byte %zu (offset %zu): %02x, SDRAM copy %02x", i, offset + i,
                              i < got.size() ? got[i] : 0, i < expected.size() ? expected[i] : 0);
    if (got.size() >= i + 64) {
      net::Bytes slot = shadow(s.base, s.bytes + 4096);
      for (size_t at = 0; at + 64 <= slot.size(); at += 8)
        if (std::equal(got.begin() + long(i), got.begin() + long(i) + 64, slot.begin() + long(at))) {
          text += format(", the bytes are those at offset %zu", at);
          break;
        }
    }
    return text;
  }

  static uint8_t flash_pattern(uint32_t page, int i) { return uint8_t(page * 7 + uint32_t(i) * 13 + 5); }

  // Every LIST entry must be a segment that a case step made, ready or leased
  void check_list(const net::Reply& r) {
    if (r.body.size() < 4) {
      fail("LIST reply of %zu bytes", r.body.size());
      return;
    }
    uint16_t count = net::get16(r.body, 2);
    std::string text;
    for (uint16_t i = 0; i < count && 4 + 8u * (i + 1) <= r.body.size(); i++)
      text += format(" %u/%u/%s", net::get16(r.body, 4 + 8 * i), net::get32(r.body, 8 + 8 * i),
                     r.body[6 + 8 * i] == 1 ? "ready" : r.body[6 + 8 * i] == 2 ? "leased" : "?");
    note("LIST: next slot %u, %u entries:%s", net::get16(r.body, 0), count, text.c_str());
    if (r.body.size() != 4 + 8u * count) fail("LIST reply of %zu bytes for %u entries", r.body.size(), count);
    for (uint16_t i = 0; i < count && 4 + 8u * (i + 1) <= r.body.size(); i++) {
      net::Name n{net::get16(r.body, 4 + 8 * i), net::get32(r.body, 8 + 8 * i)};
      uint8_t state = r.body[6 + 8 * i];
      bool known = false;
      for (auto& [label, s] : segments) known |= s.name == n && !(planted("list") && label == "A");
      if (!known || (state != 1 && state != 2))
        fail("LIST entry slot %u generation %u state %u is not a segment that was made", n.slot, n.generation, state);
    }
  }

  int count_leases() {
    net::Bytes body;
    net::put16(body, 0);
    net::put16(body, 0);
    net::Reply r;
    if (!transact(net::kList, body, r) || r.status != net::kOk) {
      fail("LIST for the lease count failed");
      return -1;
    }
    int leased = 0;
    uint16_t count = net::get16(r.body, 2);
    for (uint16_t i = 0; i < count && 4 + 8u * (i + 1) <= r.body.size(); i++) leased += r.body[6 + 8 * i] == 2;
    return leased;
  }

  // Register bus shared by the bridge and the debug master

  // A second OPEN with the session's nonce and base is a repeat, answered with
  // the same epoch and base, and the session goes on. The plant "open-repeat" expects a new epoch.
  void open_repeat(uint32_t base) {
    if (!host.open) throw std::runtime_error("open_repeat needs an open session");
    net::Bytes body;
    net::put32(body, uint32_t(host.nonce >> 32));
    net::put32(body, uint32_t(host.nonce));
    network.send_udp(net::command(net::kOpen, 0, base, body));
    net::Reply r;
    if (!next_reply(r, 400, "the repeated OPEN")) return;
    uint32_t epoch = planted("open-repeat") ? host.epoch + 1 : host.epoch;
    if (r.opcode != 0x81 || r.status != net::kOk || r.sequence != base || r.epoch != epoch)
      fail("repeated OPEN answered opcode %02x status %s epoch %u sequence %u, expected 81 OK %u %u", r.opcode,
           net::status_name(r.status), r.epoch, r.sequence, epoch, base);
  }

  // A datagram shorter than the command header is answered BAD_COMMAND with
  // opcode 0x80 and zero epoch and sequence. The plant "short" expects 0x81.
  void short_datagram(int length) {
    if (length < 1 || length >= 16) throw std::runtime_error("short_datagram takes 1 to 15 bytes");
    net::Bytes datagram = net::command(net::kRegRead, host.epoch, host.last + 1, net::Bytes{});
    datagram.resize(size_t(length));
    network.send_udp(datagram);
    net::Reply r;
    if (!next_reply(r, 400, "a short datagram")) return;
    uint8_t opcode = planted("short") ? 0x81 : 0x80;
    if (r.opcode != opcode || r.status != net::kBadCommand || r.epoch != 0 || r.sequence != 0)
      fail("datagram of %d bytes answered opcode %02x status %s epoch %u sequence %u, expected %02x BAD_COMMAND 0 0",
           length, r.opcode, net::status_name(r.status), r.epoch, r.sequence, opcode);
  }

  // A REG_READ in a frame padded to this length with its FCS. Up to 1,518 bytes
  // it is answered, beyond that it is dropped and counted in RX_DROPPED. The
  // plant "long" expects the other outcome.
  void long_frame(int bytes) {
    if (bytes < 64 || bytes > 2000) throw std::runtime_error("long_frame takes 64 to 2000 bytes");
    bool kept = (bytes <= 1518) != planted("long");
    net::Bytes body;
    net::put16(body, uint16_t(kNetId));
    net::put16(body, 0);
    uint32_t sequence = host.last + 1;
    net::Bytes frame = net::udp_frame(network.host, network.image,
                                      net::command(net::kRegRead, host.epoch, sequence, body), network.ip_id++);
    if (frame.size() + 4 > size_t(bytes)) throw std::runtime_error("long_frame below the command's own length");
    frame.resize(size_t(bytes) - 4, 0);
    uint32_t dropped = read(kRxDropped);
    size_t replies = network.replies.size();
    network.send(frame);
    wait_for([] { return false; }, 40);
    bool answered = network.replies.size() != replies;
    uint32_t now = read(kRxDropped);
    if (answered) {
      net::Reply r = network.replies.back();
      network.replies.pop_back();
      host.last = sequence;
      if (r.sequence != sequence || r.status != net::kOk || r.body.size() != 4 || net::get32(r.body, 0) != 0x4554484D)
        fail("frame of %d bytes answered sequence %u status %s, expected %u OK", bytes, r.sequence,
             net::status_name(r.status), sequence);
    }
    if (kept && (!answered || now != dropped))
      fail("frame of %d bytes %s, RX_DROPPED from %u to %u, expected an answer", bytes,
           answered ? "answered" : "not answered", dropped, now);
    if (!kept && (answered || now != dropped + 1))
      fail("frame of %d bytes %s, RX_DROPPED from %u to %u, expected a drop counted once", bytes,
           answered ? "answered" : "not answered", dropped, now);
  }

  // A transfer that the addressed slave must refuse with exactly this code.
  // The plant "refused" expects the next code up, so that the check is seen failing.
  void refused_transfer(const std::string& kind, uint32_t address, uint32_t value, uint32_t code) {
    bool is_read = kind == "read";
    if (!is_read && kind != "write") throw std::runtime_error("refused needs read or write");
    uint32_t expected = planted("refused") ? code + 1 : code;
    Result r = is_read ? call(kOpRead, int(address)) : call(kOpWrite, int(address), int(value));
    if (!r.err)
      fail("%s of %04x was answered ok (%08x), expected a refusal with %08x", kind.c_str(), address, r.data, expected);
    else if (r.data != expected)
      fail("%s of %04x refused with %08x, expected %08x", kind.c_str(), address, r.data, expected);
  }

  void meet_register(uint32_t address) {
    uint64_t meetings_before = bus_meetings;
    udp_write(address, 0x11111111);
    for (int round = 0; round < 3; round++) {
      uint32_t udp_value = 0x5A5A0000u + uint32_t(round);
      uint32_t sequence = ++host.last;
      net::Bytes body;
      net::put16(body, uint16_t(address));
      net::put16(body, 0);
      net::put32(body, udp_value);
      network.send_udp(net::command(net::kRegWrite, host.epoch, sequence, body));
      // The debug master reads the register back to back until the reply arrives
      bool seen_new = false;
      int reads = 0;
      uint64_t end = sim_time_ps + 200'000'000ull;
      while (network.replies.empty() && sim_time_ps < end) {
        uint32_t value = read(address);
        reads++;
        if (value == udp_value) seen_new = true;
        else if (seen_new || value != (round == 0 ? 0x11111111u : 0x22222222u + uint32_t(round - 1)))
          fail("debug read of %04x gave %08x while the bridge wrote %08x", address, value, udp_value);
      }
      net::Reply r;
      if (!next_reply(r, 10, "REG_WRITE beside the debug master")) return;
      if (r.sequence != sequence || r.status != net::kOk) fail("REG_WRITE beside the debug master answered %s", net::status_name(r.status));
      if (read(address) != udp_value) fail("register %04x lost the bridge's write", address);
      // And the other way round: the bridge reads what the debug master wrote
      write(address, 0x22222222u + uint32_t(round));
      uint32_t value = udp_read(address);
      if (value != 0x22222222u + uint32_t(round)) fail("REG_READ over UDP of %04x gave %08x after the debug write", address, value);
      note("round %d: %d debug reads while the bridge wrote", round, reads);
    }
    if (bus_meetings == meetings_before || planted("meet")) fail("the bridge never requested while a debug transfer was open");
    note("register %04x: the two masters met %llu times", address, (unsigned long long)(bus_meetings - meetings_before));
  }

  // Flash over UDP

  void flash_command(const std::vector<std::string>& w) {
    const std::string& op = w.at(1);
    uint32_t address = uint32_t(std::stoul(w.at(2), nullptr, 0));
    int status = w.size() > 3 ? net::status_code(w[3]) : net::kOk;
    int programs = flash_monitor.programs, erases = flash_monitor.erases;
    uint32_t length = 256;
    net::Bytes body;
    net::put32(body, address);
    uint8_t opcode;
    double timeout = 8000;
    if (op == "program") {
      opcode = net::kFlashProgram;
      for (int i = 0; i < 256; i++) body.push_back(flash_pattern(address >> 8, i));
    } else if (op == "erase") {
      opcode = net::kFlashErase;
    } else if (op == "read") {
      opcode = net::kFlashRead;
      for (auto& word : w)
        if (word.rfind("length=", 0) == 0) length = uint32_t(std::stoul(word.substr(7), nullptr, 0));
      net::put32(body, length);
      timeout = 1000;
    } else {
      throw std::runtime_error("unknown flash command " + op);
    }
    net::Reply r;
    if (!transact(opcode, body, r, timeout)) return;
    if (r.status != status) fail("FLASH %s of %06x answered %s, expected %s", op.c_str(), address, net::status_name(r.status), net::status_name(status));
    if (status == net::kGolden && (flash_monitor.programs != programs || flash_monitor.erases != erases))
      fail("refused FLASH %s of %06x reached the flash pins", op.c_str(), address);
    if (op == "read" && r.status == net::kOk) {
      bool programmed = std::find(flash_monitor.program_pages.begin(), flash_monitor.program_pages.end(), address) !=
                        flash_monitor.program_pages.end();
      bool erased_only = std::find(w.begin(), w.end(), "erased") != w.end();
      for (int i = 0; i < int(length) && i < int(r.body.size()); i++) {
        uint8_t expected = programmed ? flash_pattern(address >> 8, i) : 0xFF;
        if ((programmed || erased_only) && r.body[size_t(i)] != expected) {
          fail("FLASH_READ of %06x byte %d is %02x, expected %02x", address, i, r.body[size_t(i)], expected);
          break;
        }
      }
      if (r.body.size() != length) fail("FLASH_READ reply of %zu bytes, expected %u", r.body.size(), length);
    }
    note("FLASH %s of %06x: %s", op.c_str(), address, net::status_name(r.status));
  }

  // Field update of the shipped region

  // An image as ecpmulti places it: a page of 0xFF, the ecppack header, the preamble at 0x11D,
  // then data, and 0xFF from the middle of its last page on
  static std::vector<uint8_t> update_image(int pages, uint32_t seed) {
    static const char header[] = "Part: LFE5U-85F-8CABGA756";
    std::vector<uint8_t> image(size_t(pages) * 256, 0xFF);
    size_t at = 0x100;
    image[at++] = 0xFF;
    image[at++] = 0x00;
    for (const char* c = header; *c; c++) image[at++] = uint8_t(*c);
    image[at++] = 0x00;
    image[at++] = 0xFF;
    for (uint8_t byte : {0xFF, 0xFF, 0xBD, 0xB3}) image[at++] = byte;
    uint32_t state = seed;
    for (; at < image.size() - 128; at++) {
      state = state * 1664525u + 1013904223u;
      image[at] = uint8_t(state >> 24);
    }
    return image;
  }

  static bool erased_page(const std::vector<uint8_t>& image, uint32_t page) {
    return std::all_of(image.begin() + long(page) * 256, image.begin() + long(page + 1) * 256,
                       [](uint8_t byte) { return byte == 0xFF; });
  }

  bool update_command(uint8_t opcode, uint32_t address, const std::vector<uint8_t>* image) {
    net::Bytes body;
    net::put32(body, address);
    if (opcode == net::kFlashProgram) body.insert(body.end(), image->begin() + address, image->begin() + address + 256);
    net::Reply r;
    if (!transact(opcode, body, r, 8000)) return false;
    if (r.status != net::kOk) {
      fail("flash update: command %02x of %06x answered %s", opcode, address, net::status_name(r.status));
      return false;
    }
    return true;
  }

  // Read-back of the first length bytes at address against the image, or against 0xFF without one
  bool update_compare(uint32_t address, const std::vector<uint8_t>* image, uint32_t length = 256) {
    net::Bytes body;
    net::put32(body, address);
    net::put32(body, length);
    net::Reply r;
    if (!transact(net::kFlashRead, body, r, 1000)) return false;
    if (r.status != net::kOk || r.body.size() != length) {
      fail("flash update: read-back of %06x answered %s with %zu bytes", address, net::status_name(r.status), r.body.size());
      return false;
    }
    for (uint32_t i = 0; i < length; i++) {
      uint8_t expected = image ? (*image)[address + i] : 0xFF;
      if (image && planted("flash_update") && address == 0x200 && i == 5) expected ^= 0x01;
      if (r.body[i] != expected) {
        fail("flash update: read-back of %06x byte %u is %02x, expected %02x%s", address, i, r.body[i], expected,
             image ? "" : " (erased)");
        return false;
      }
    }
    return true;
  }

  // flash_update SECTORS OLD_PAGES NEW_PAGES: the shipped region, cut to SECTORS sectors, holds an
  // old image, written first, with a page at the start of every further sector that stands for the
  // rest of a longer image. The update follows the flash specification: erase from the preamble's
  // sector up, program every page but the preamble page, read back, then program the preamble page.
  // Erased pages are read only as far as the preamble reaches (64 bytes) or 16 bytes, to save time.
  void flash_update(int sectors, int old_pages, int new_pages) {
    std::vector<uint8_t> old_image = update_image(old_pages, 0x0100u);
    std::vector<uint8_t> new_image = update_image(new_pages, 0x0101u);
    std::vector<uint8_t> tail(256, 0x5A);
    for (uint32_t page = 0; page < uint32_t(old_pages); page++)
      if (!erased_page(old_image, page) && !update_command(net::kFlashProgram, page * 256, &old_image)) return;
    for (int sector = 1; sector < sectors; sector++) {
      std::vector<uint8_t> padded(size_t(sector) << 16, 0xFF);
      padded.insert(padded.end(), tail.begin(), tail.end());
      if (!update_command(net::kFlashProgram, uint32_t(sector) << 16, &padded)) return;
    }
    if (!update_compare(0x100, &old_image, 64)) return;
    note("flash update: old image of %d pages in a region of %d sectors", old_pages, sectors);

    // Erase, the preamble's sector first
    size_t first_erase = flash_monitor.erase_sectors.size();
    size_t first_program = flash_monitor.program_pages.size();
    if (!update_command(net::kFlashErase, 0, nullptr)) return;
    if (!update_compare(0x100, nullptr, 64)) return;
    for (int sector = 1; sector < sectors; sector++)
      if (!update_command(net::kFlashErase, uint32_t(sector) << 16, nullptr)) return;

    // Every page but the preamble page, then the read-back
    std::vector<uint32_t> pages;
    for (uint32_t page = 0; page < uint32_t(new_pages); page++)
      if (page != 1 && !erased_page(new_image, page)) pages.push_back(page * 256);
    for (uint32_t address : pages)
      if (!update_command(net::kFlashProgram, address, &new_image)) return;
    for (uint32_t address : pages)
      if (!update_compare(address, &new_image)) return;
    if (!update_compare(0x100, nullptr, 64)) return;

    // The preamble page last
    if (!update_command(net::kFlashProgram, 0x100, &new_image)) return;
    if (!update_compare(0x100, &new_image)) return;
    for (int sector = 1; sector < sectors; sector++)
      if (!update_compare(uint32_t(sector) << 16, nullptr, 16)) return;

    // Order on the flash pins
    std::vector<uint32_t> erased(flash_monitor.erase_sectors.begin() + long(first_erase), flash_monitor.erase_sectors.end());
    std::vector<uint32_t> programmed(flash_monitor.program_pages.begin() + long(first_program), flash_monitor.program_pages.end());
    std::vector<uint32_t> expected_erases, expected_programs = pages;
    for (int sector = 0; sector < sectors; sector++) expected_erases.push_back(uint32_t(sector) << 16);
    expected_programs.push_back(0x100);
    if (erased != expected_erases) fail("flash update: %zu sector erases on the pins, not the region in order", erased.size());
    if (programmed != expected_programs)
      fail("flash update: %zu page programs on the pins, not every data page with the preamble page last", programmed.size());
    note("flash update: %zu sector erases, %zu page programs with the preamble page last, every programmed page read back",
         erased.size(), programmed.size());
  }

  // MDIO through the debug master

  void wait_mdio_ready(int limit_us) {
    for (int step = 0; step < limit_us / 20; step++) {
      if (!(read(kMdioStatus) & 0x9)) return;
      wait_ns(20000);
    }
    fail("MDIO master still busy or in its PHY reset sequence after %d us", limit_us);
  }

  uint32_t mdio(bool is_read, int phy, int reg, uint32_t data) {
    uint32_t command = (is_read ? 0x80000000u : 0) | uint32_t(phy & 31) << 21 | uint32_t(reg & 31) << 16 | (data & 0xFFFF);
    write(kMdioCommand, command);
    int waited = 0;
    while ((read(kMdioStatus) & 1) && waited < 200) {
      wait_ns(2000);
      waited += 2;
    }
    uint32_t status = read(kMdioStatus);
    if (status & 1) fail("MDIO frame not finished after 200 us");
    if (is_read && (status & 0x10)) fail("no PHY answered the MDIO read of PHY %d register %d", phy, reg);
    return is_read ? read(kMdioData) & 0xFFFF : 0;
  }

  // Address changes during traffic

  // A REG_WRITE over UDP whose reply must come from the given address
  void udp_write_from(uint32_t address, uint32_t value, const net::Address& from) {
    net::Bytes body;
    net::put16(body, uint16_t(address));
    net::put16(body, 0);
    net::put32(body, value);
    net::Reply r;
    if (!transact(net::kRegWrite, body, r)) return;
    net::Address expected = from;
    if (planted("address")) expected.port ^= 1;
    if (r.status != net::kOk) fail("REG_WRITE of %04x = %08x answered %s", address, value, net::status_name(r.status));
    if (r.source.mac != expected.mac || r.source.ip != expected.ip || r.source.port != expected.port)
      fail("reply to the write of %04x came from %012llx %08x %u, expected %012llx %08x %u", address,
           (unsigned long long)r.source.mac, r.source.ip, r.source.port, (unsigned long long)expected.mac, expected.ip,
           expected.port);
  }

  // A command to a given address of the image that must be dropped and counted
  void dropped_to(const net::Address& to, uint32_t counter, const char* what) {
    net::Bytes body;
    net::put16(body, uint16_t(kNetId));
    net::put16(body, 0);
    net::Bytes datagram = net::command(net::kRegRead, host.epoch, host.last + 1, body);
    uint32_t before = read(counter);
    size_t replies = network.replies.size();
    network.send(net::udp_frame(network.host, to, datagram, network.ip_id++));
    wait_for([] { return false; }, 40);
    if (network.replies.size() != replies) fail("a command to the %s was answered", what);
    uint32_t after = read(counter);
    if (after != before + 1) fail("a command to the %s: counter %04x went from %u to %u, expected one more", what, counter, before, after);
  }

  // MAC_ADDR, IP_ADDR or UDP_PORT written over UDP while a burst of the
  // segment is on the wire. The reply to the write comes from the old address,
  // no frame from the old one follows one from the new, the burst arrives
  // whole, and commands to the old address are dropped and counted.
  // A write through the JTAG port whose scan goes from Update-DR straight to
  // Test-Logic-Reset. The reset must find the transfer open and leave it alone:
  // the first status after it holds the write's ack, and the register reads back
  // the value. Only the JTAG build has the port.
  void jtag_tap_reset(uint32_t address, uint32_t value) {
    Result r = call(kOpJtagTapReset, int(address), int(value));
    if (r.data == 0xFFFFFFFFu) throw std::runtime_error("jtag_tap_reset needs the JTAG build");
    bool open = r.data & 1, busy = r.data & 2, ack = r.data & 4, err = r.data & 8, lost = r.data & 16;
    if (!open) fail("JTAG TAP reset: the write of %04x was no longer open when JRSTN fell", address);
    if (busy || !ack || err || lost)
      fail("JTAG TAP reset during the write of %04x: status busy %d ack %d err %d lost %d, expected ack alone",
           address, busy, ack, err, lost);
    uint32_t now = read(address);
    if (planted("tap_reset")) value ^= 1;
    if (now != value) fail("JTAG TAP reset during the write of %04x: reads %08x, expected %08x", address, now, value);
    note("JTAG TAP reset with the write of %04x open: answered with ack, register %08x", address, now);
  }

  void address_during_read(const std::string& label, const std::string& what, uint64_t value, bool debug = false) {
    const Segment& s = segments.at(label);
    uint32_t total = (net::le16(shadow(s.base, 8), 6) + 4 * s.trigger.length + 7) & ~7u;
    net::Address before = network.image, after = before;
    std::vector<std::pair<uint32_t, uint32_t>> writes;
    uint32_t counter = kParserDropped;
    if (what == "mac") {
      after.mac = value & 0xFFFFFFFFFFFFull;
      writes = {{kMacHigh, uint32_t(after.mac >> 32)}, {kMacLow, uint32_t(after.mac)}};
      counter = kRxDropped;
    } else if (what == "ip") {
      after.ip = uint32_t(value);
      writes = {{kIpAddress, after.ip}};
    } else if (what == "port") {
      after.port = uint16_t(value);
      writes = {{kUdpPort, after.port}};
    } else {
      throw std::runtime_error("unknown address " + what);
    }

    net::Reply r;
    if (!transact(net::kRead, read_body(s.name, 0, total, nullptr), r) || r.status != net::kOk) {
      fail("READ before the %s change failed", what.c_str());
      return;
    }
    uint32_t sequence = host.last;
    if (!wait_for([] { return !network.frames.empty(); }, 400)) {
      fail("no data frame before the %s change", what.c_str());
      return;
    }
    size_t frames_before = network.frames.size();
    for (auto& [address, data] : writes) {
      if (debug) write(address, data);
      else udp_write_from(address, data, before);
    }
    network.old_image = before;
    network.image = after;
    network.moving = true;

    net::Bytes image;
    if (!collect_burst(sequence, s, 0, total, image, 400)) return;
    check_segment(image, s, ("segment " + label + " across the " + what + " change").c_str());
    if (shadow(s.base, image.size()) != image) fail("segment %s across the %s change differs from the SDRAM copy", label.c_str(), what.c_str());
    note("%s changed %s with %zu data frames of the burst before the write", what.c_str(),
         debug ? "by the debug master" : "over UDP", frames_before);

    dropped_to(before, counter, ("old " + what).c_str());
    uint32_t id = udp_read(kNetId);
    if (id != 0x4554484D) fail("REG_READ at the new %s gave %08x", what.c_str(), id);
    if (what == "ip") {
      // ARP for the old address is dropped by the parser, for the new one answered
      uint32_t dropped = read(kParserDropped);
      network.arp_replies.clear();
      network.send(net::arp_request(network.host, before.ip));
      wait_for([] { return false; }, 40);
      if (!network.arp_replies.empty() || read(kParserDropped) != dropped + 1)
        fail("ARP request for the old IP address answered or not counted");
      network.arp_replies.clear();
      arp();
    }
    if (network.moving) fail("no frame came from the new %s", what.c_str());
    note("%s now %llx", what.c_str(), (unsigned long long)value);
  }

  // FRAME_PAYLOAD written over UDP during a burst: the burst keeps its
  // payload, and the next burst takes the new one
  void payload_during_read(const std::string& label, uint32_t value, bool debug = false) {
    const Segment& s = segments.at(label);
    uint32_t total = (net::le16(shadow(s.base, 8), 6) + 4 * s.trigger.length + 7) & ~7u;
    net::Reply r;
    if (!transact(net::kRead, read_body(s.name, 0, total, nullptr), r) || r.status != net::kOk) {
      fail("READ before the FRAME_PAYLOAD write failed");
      return;
    }
    uint32_t sequence = host.last;
    if (!wait_for([] { return !network.frames.empty(); }, 400)) {
      fail("no data frame before the FRAME_PAYLOAD write");
      return;
    }
    uint32_t old_payload = payload;
    if (debug) write(kFramePayload, value);
    else udp_write(kFramePayload, value);
    net::Bytes image;
    if (!collect_burst(sequence, s, 0, total, image, 400)) return;
    payload = read(kFramePayload);
    if (payload != value) fail("FRAME_PAYLOAD reads %u after a write of %u", payload, value);
    note("burst of %u bytes kept its payload of %u during the write of %u", total, old_payload, value);
    check_segment(image, s, ("segment " + label + " across the FRAME_PAYLOAD write").c_str());
    if (planted("payload")) payload = old_payload;
  }

  // Lease timer

  // The lease of a read segment ends LEASE_TIMEOUT milliseconds of MS_CYCLES
  // clocks after its last burst, and a read of it restarts the timer. The
  // burst ends when its last payload byte leaves the readout FIFO, a few
  // clocks before the frame ends on the wire, and LEASE_TIMEOUTS is seen
  // through the counter snapshot and the poll, so the end of the last frame
  // is the reference and 1 us before to 2 us after it are allowed.
  void lease_timing(const std::string& label, uint32_t timeout_ms) {
    const Segment& s = segments.at(label);
    write(kLeaseTimeout, timeout_ms);
    lease_timeout_ms = read(kLeaseTimeout);
    if (lease_timeout_ms != timeout_ms) fail("LEASE_TIMEOUT reads %u after a write of %u", lease_timeout_ms, timeout_ms);
    uint64_t timeout_ps = uint64_t(timeout_ms * kLeaseMillisecondUs * 1e6);
    uint64_t early_ps = 1'000'000, late_ps = 2'000'000;
    uint32_t timeouts = read(kLeaseTimeouts);
    uint32_t total = (net::le16(shadow(s.base, 8), 6) + 4 * s.trigger.length + 7) & ~7u;

    auto burst = [&](uint32_t length) -> uint64_t {
      net::Reply r;
      net::Bytes image;
      if (!transact(net::kRead, read_body(s.name, 0, length, nullptr), r) || r.status != net::kOk) {
        fail("READ for the lease timing failed");
        return 0;
      }
      if (!wait_for([] { return !network.frames.empty(); }, 400)) {
        fail("no data frame for the lease timing");
        return 0;
      }
      uint64_t last = 0;
      uint32_t at = 0;
      while (at < length) {
        if (network.frames.empty() && !wait_for([] { return !network.frames.empty(); }, 400)) {
          fail("burst for the lease timing ended at offset %u", at);
          return 0;
        }
        at += uint32_t(network.frames.front().payload.size());
        last = network.frames.front().time_ps;
        network.frames.pop_front();
      }
      return last;
    };
    auto wait_until = [&](uint64_t time_ps) {
      if (sim_time_ps < time_ps) wait_ns((time_ps - sim_time_ps) / 1000);
    };

    // A whole read, and half a timeout later a read of the first frame
    uint64_t first_end = burst(total);
    if (!first_end) return;
    wait_until(first_end + timeout_ps / 2);
    if (read(kLeaseTimeouts) != timeouts) fail("lease ended within half its timeout");
    uint64_t end = burst(payload);
    if (!end) return;

    // Not before the timeout less one frame, then within 2 us after it
    uint64_t expected = end + timeout_ps + (planted("lease") ? 20'000'000 : 0);
    wait_until(expected - early_ps);
    if (read(kLeaseTimeouts) != timeouts) {
      fail("lease ended more than %.1f us before its timeout of %u ms after the last burst (%.3f us)", early_ps * 1e-6,
           timeout_ms, end * 1e-6);
      return;
    }
    uint64_t seen = 0;
    while (sim_time_ps < expected + late_ps + 2'000'000) {
      if (read(kLeaseTimeouts) != timeouts) {
        seen = sim_time_ps;
        break;
      }
      wait_ns(200);
    }
    if (!seen) {
      fail("lease not ended %.1f us after its timeout of %u ms after the last burst (%.3f us)", late_ps * 1e-6 + 2,
           timeout_ms, end * 1e-6);
      return;
    }
    double elapsed_us = double(seen - end) * 1e-6;
    if (seen > expected + late_ps)
      fail("lease ended %.3f us after the last frame, allowed %.1f to %.1f us", elapsed_us,
           (timeout_ps - early_ps) * 1e-6, (timeout_ps + late_ps) * 1e-6);
    if (read(kLeaseTimeouts) != timeouts + 1) fail("LEASE_TIMEOUTS grew by more than one");
    int leases = count_leases();
    if (leases != 0) fail("%d leases after the timeout", leases);
    note("lease of %s ended %.3f us after the end of its last frame, timeout %u ms of %.0f us", label.c_str(), elapsed_us,
         timeout_ms, kLeaseMillisecondUs);
  }

  // PHY interrupt

  void phy_event(int bit) { call(kOpPhyEvent, bit); }

  // MDIO_STATUS bit 2 follows phy_int_n, and PHY_IRQ bit 0 holds each assertion until it is cleared
  void expect_phy_irq(uint32_t level, uint32_t pending) {
    wait_ns(500);
    uint32_t status = read(kMdioStatus), irq = read(kPhyIrq);
    if (planted("irq")) pending ^= 1;
    if (((status >> 2) & 1) != level || (irq & 1) != pending || (irq & ~1u))
      fail("MDIO_STATUS %08x and PHY_IRQ %08x, expected the interrupt %s and PHY_IRQ %u", status, irq,
           level ? "asserted" : "not asserted", pending);
  }

  // Flash time limits

  // flash_limit program|erase|before ADDRESS: the flash stays busy, and the
  // writer's limit must be loaded with 10 ms (program) or 4 s (erase, and the
  // poll before every command) of control clocks. The limit is then cut to
  // 2,000 clocks, as the PHY reset sequence is, and the command must end
  // with bit 1 of FLASH_STATUS, BUS_ERROR over UDP and no transfer after
  // the last status poll.
  void flash_limit(const std::string& kind, uint32_t address) {
    constexpr int kCutClocks = 2000;
    bool before = kind == "before";
    bool erase = kind == "erase" || before;
    if (!erase && kind != "program") throw std::runtime_error("unknown flash limit " + kind);
    uint32_t expected_limit = erase ? 200'000'000u : 500'000u;
    if (planted("flash_limit")) expected_limit++;

    call(kOpFlashHold, before ? 2 : 1);
    size_t commands = flash_monitor.commands.size();
    int programs = flash_monitor.programs, erases = flash_monitor.erases;
    net::Bytes body;
    net::put32(body, address);
    if (!erase)
      for (int i = 0; i < 256; i++) body.push_back(flash_pattern(address >> 8, i));
    uint32_t sequence = ++host.last;
    network.send_udp(net::command(erase ? net::kFlashErase : net::kFlashProgram, host.epoch, sequence, body));

    uint32_t limit = call(kOpFlashLimit, before ? 0 : 3).data;
    if (limit != expected_limit)
      fail("flash %s: time limit loaded with %u control clocks, expected %u (%s)", kind.c_str(), limit,
           expected_limit, erase ? "4 s" : "10 ms");
    wait_ns(20000);
    uint32_t status = read(kFlashStatus);
    if ((status & 3) != 1) fail("flash %s: FLASH_STATUS %08x 20 us into the limit, expected busy", kind.c_str(), status);
    uint64_t cut_ps = sim_time_ps;
    call(kOpFlashCut, kCutClocks);

    net::Reply r;
    if (!next_reply(r, 400, "the flash command past its limit")) return;
    double after_us = double(r.time_ps - cut_ps) * 1e-6;
    if (r.sequence != sequence || r.status != net::kBusError)
      fail("flash %s past its limit answered %u %s, expected %u BUS_ERROR", kind.c_str(), r.sequence,
           net::status_name(r.status), sequence);
    if (after_us < kCutClocks * 0.02) fail("flash %s answered %.3f us after the cut, before the limit", kind.c_str(), after_us);
    status = read(kFlashStatus);
    if ((status & 3) != 2) fail("flash %s: FLASH_STATUS %08x after the limit, expected bit 1 alone", kind.c_str(), status);

    // Only status polls past the command, and none after the limit
    size_t polls = flash_monitor.commands.size();
    wait_ns(20000);
    if (flash_monitor.commands.size() != polls) fail("flash %s: %zu transfers after the limit", kind.c_str(), flash_monitor.commands.size() - polls);
    std::vector<uint8_t> sent(flash_monitor.commands.begin() + long(commands), flash_monitor.commands.end());
    size_t at = 0;
    while (at < sent.size() && sent[at] == 0x05) at++;
    bool right = at > 0;
    if (!before) {
      right = right && at + 2 < sent.size() && sent[at] == 0x06 && sent[at + 1] == (erase ? 0xD8 : 0x02);
      at += 2;
    }
    right = right && std::all_of(sent.begin() + long(std::min(at, sent.size())), sent.end(), [](uint8_t c) { return c == 0x05; });
    if (!right) {
      std::string text;
      for (uint8_t c : sent) text += format(" %02x", c);
      fail("flash %s: transfers%s", kind.c_str(), text.c_str());
    }
    if (before && (flash_monitor.programs != programs || flash_monitor.erases != erases))
      fail("flash %s: a command reached the flash while it was busy", kind.c_str());
    call(kOpFlashHold, 0);
    note("flash %s: limit of %u clocks, answered BUS_ERROR %.3f us after the cut to %d clocks, %zu transfers", kind.c_str(),
         limit, after_us, kCutClocks, sent.size());
  }

  // A repeat of a long command, queued behind a new command

  void repeat_during_long() {
    uint32_t page = 0x000300;
    net::Bytes program;
    net::put32(program, page);
    for (int i = 0; i < 256; i++) program.push_back(flash_pattern(page >> 8, i));
    net::Bytes list;
    net::put16(list, 0);
    net::put16(list, 0);
    int programs = flash_monitor.programs;
    uint32_t first = ++host.last;
    network.send_udp(net::command(net::kFlashProgram, host.epoch, first, program));
    wait_for([] { return false; }, 30);
    uint32_t second = ++host.last;
    network.send_udp(net::command(net::kList, host.epoch, second, list));
    network.send_udp(net::command(net::kFlashProgram, host.epoch, first, program));
    std::map<uint32_t, int> answered;
    auto done = [&] { return answered[first] >= 1 && answered[second] >= 1; };
    uint64_t end = sim_time_ps + 8'000'000'000ull;
    while (!done() && sim_time_ps < end) {
      wait_for([] { return !network.replies.empty(); }, 100);
      while (!network.replies.empty()) {
        answered[network.replies.front().sequence]++;
        if (network.replies.front().status != net::kOk)
          fail("reply to %u is %s", network.replies.front().sequence, net::status_name(network.replies.front().status));
        network.replies.pop_front();
      }
    }
    // Room for a second answer to come
    wait_for([] { return false; }, 300);
    while (!network.replies.empty()) {
      answered[network.replies.front().sequence]++;
      network.replies.pop_front();
    }
    if (answered[first] != 1 || answered[second] != 1)
      fail("the program was answered %d times and the LIST %d times, expected once each", answered[first], answered[second]);
    if (flash_monitor.programs - programs != 1) fail("the page was programmed %d times", flash_monitor.programs - programs);
    note("repeat behind a new command during a program: %d and %d answers", answered[first], answered[second]);
  }

  // Ethernet reset while a burst is on the wire

  void net_reset_readout(const std::string& label, int link_down_us = 0) {
    const Segment& s = segments.at(label);
    uint32_t total = (net::le16(shadow(s.base, 8), 6) + 4 * s.trigger.length + 7) & ~7u;
    net::Reply r;
    if (!transact(net::kRead, read_body(s.name, 0, total, nullptr), r) || r.status != net::kOk) {
      fail("READ before the Ethernet reset failed");
      return;
    }
    uint32_t sequence = host.last;
    if (!wait_for([] { return network.frames.size() >= 1; }, 400)) {
      fail("no data frame before the Ethernet reset");
      return;
    }
    network.cut_allowed = true;
    net::Bytes body = read_body(s.name, 0, total, nullptr);
    if (link_down_us > 0) {
      // The receive clock stops, the Ethernet PLL loses lock and the domain
      // resets. The repeat is on the wire in the first clock after the reset.
      call(kOpRxcStop, link_down_us * 1000);
      call(kOpWaitReset, 4, 1);
      network.ip_id_restart = true;
      call(kOpWaitReset, 4, 0);
      network.send_udp(net::command(net::kRead, host.epoch, sequence, body));
      wait_for([] { return false; }, 20);
    } else {
      reset_domain("eth");
      wait_for([] { return false; }, 20);
      network.send_udp(net::command(net::kRead, host.epoch, sequence, body));
    }
    network.cut_allowed = false;
    note("frames cut by the reset: %llu", (unsigned long long)network.cut_frames);

    // The repeat gets the stored reply and sends no burst again
    if (!next_reply(r, 400, "the repeated READ")) return;
    if (r.sequence != sequence || r.status != net::kOk) fail("repeated READ answered %u %s", r.sequence, net::status_name(r.status));

    // What arrived, and the rest asked for again
    net::Bytes image(total, 0);
    std::vector<bool> have(total, false);
    wait_for([] { return false; }, 30);
    for (auto& d : network.frames) {
      if (!(d.name == s.name) || d.offset + d.payload.size() > total) {
        fail("stray data frame at offset %u", d.offset);
        continue;
      }
      std::copy(d.payload.begin(), d.payload.end(), image.begin() + d.offset);
      std::fill(have.begin() + d.offset, have.begin() + d.offset + long(d.payload.size()), true);
    }
    network.frames.clear();
    uint32_t at = 0;
    int requests = 0;
    while (at < total) {
      if (have[at]) {
        at++;
        continue;
      }
      uint32_t end = at;
      while (end < total && !have[end]) end++;
      uint32_t start = at - at % payload;
      end = std::min(total, (end + payload - 1) / payload * payload);
      if (!transact(net::kRead, read_body(s.name, start, end - start, nullptr), r) || r.status != net::kOk) {
        fail("READ of the missing range %u to %u failed", start, end);
        return;
      }
      if (!collect_burst(host.last, s, start, end - start, image, 400)) return;
      std::fill(have.begin() + start, have.begin() + end, true);
      requests++;
      at = end;
    }
    note("%d ranges asked for again after the Ethernet reset", requests);
    check_segment(image, s, ("segment " + label + " after the Ethernet reset").c_str());
  }


  // Echo requests queued back to back, every one answered with its own data
  void ping_burst(int count, int length, bool counted) {
    uint32_t dropped_before = counted ? read(kRxDropped) : 0;
    network.echo_replies.clear();
    std::vector<net::Bytes> sent_data;
    for (int k = 0; k < count; k++) {
      net::Bytes data(size_t(length), 0);
      for (int i = 0; i < length; i++) data[size_t(i)] = uint8_t(i * 3 + k * 11);
      network.send(net::echo_request(network.host, network.image, 0x5151, uint16_t(100 + k), data, network.ip_id++));
      sent_data.push_back(data);
    }
    double timeout = 40 + count * (length + 100) * 0.008 * 2;
    wait_for([&] { return int(network.echo_replies.size()) >= count; }, timeout);
    int answered = int(network.echo_replies.size());
    for (auto& p : network.echo_replies) {
      int k = int(p.echo_sequence) - 100;
      if (p.ident != 0x5151 || k < 0 || k >= count || p.payload != sent_data[size_t(k)])
        fail("echo reply with ident %04x sequence %u does not match its request", p.ident, p.echo_sequence);
    }
    network.echo_replies.clear();
    if (counted) {
      // A flood may fill the receive FIFO, and every frame it drops must be counted
      uint32_t dropped = read(kRxDropped) - dropped_before;
      if (answered + int(dropped) != count)
        fail("%d of %d back-to-back pings of %d bytes answered and %u counted as dropped", answered, count, length, dropped);
      note("%d back-to-back pings of %d bytes: %d answered, %u dropped for a full FIFO", count, length, answered, dropped);
    } else if (answered != count) {
      fail("%d of %d back-to-back pings of %d bytes answered", answered, count, length);
    } else {
      note("%d back-to-back pings of %d bytes answered", count, length);
    }
  }

  // A burst on the wire when the domain is reset; whatever it cut is dropped by the host
  void reset_during_read(const std::string& label, const std::string& domain) {
    const Segment& s = segments.at(label);
    uint32_t total = (net::le16(shadow(s.base, 8), 6) + 4 * s.trigger.length + 7) & ~7u;
    net::Reply r;
    if (!transact(net::kRead, read_body(s.name, 0, total, nullptr), r) || r.status != net::kOk) {
      fail("READ before the %s reset failed", domain.c_str());
      return;
    }
    if (!wait_for([] { return network.frames.size() >= 1; }, 400)) fail("no data frame before the %s reset", domain.c_str());
    network.cut_allowed = true;
    reset_domain(domain);
    wait_for([] { return false; }, 20);
    network.cut_allowed = false;
    network.frames.clear();
    network.replies.clear();
    note("%s reset during a burst, %llu frames cut", domain.c_str(), (unsigned long long)network.cut_frames);
  }

  // Full-rate readout

  // Segments read as the host of Host protocol does it: two reads queued, a
  // read of the next segment releases the one received completely, and the
  // host takes turnaround_us after each burst before it asks again.
  void full_rate(int records, uint32_t turnaround_us) {
    struct Burst {
      net::Name name;
      uint32_t sequence = 0, total = 0, received = 0;
      uint64_t start_ps = 0;
    };
    std::deque<Burst> queued;
    std::deque<net::Name> ready;
    std::vector<net::Name> done;
    std::set<std::pair<uint16_t, uint32_t>> taken;
    uint64_t first_frame_ps = 0, last_frame_ps = 0;
    uint64_t writes_at_start = 0, reads_at_start = 0, writes_at_end = 0, reads_at_end = 0;
    net::Name to_release{};
    bool have_release = false;
    uint64_t next_list_ps = 0, resume_ps = 0;
    uint32_t list_sequence = 0;
    uint32_t stride = stride_rows();
    int checked = 0, too_old = 0;
    while (int(done.size()) < records) {
      if (ready.empty() && !list_sequence && sim_time_ps >= next_list_ps) {
        net::Bytes body;
        net::put16(body, 0);
        net::put16(body, 0);
        list_sequence = ++host.last;
        network.send_udp(net::command(net::kList, host.epoch, list_sequence, body));
        next_list_ps = sim_time_ps + 50'000'000ull;
      }
      while (queued.size() < 2 && !ready.empty() && sim_time_ps >= resume_ps) {
        Burst b;
        b.name = ready.front();
        ready.pop_front();
        taken.insert({b.name.slot, b.name.generation});
        // The host takes the header size from the SDRAM copy instead of a read of its own
        uint64_t base = uint64_t(b.name.slot) * stride * 2048;
        b.total = (net::le16(shadow(base, 8), 6) + 4 * checker.armed_length + 7) & ~7u;
        net::Bytes body = read_body(b.name, 0, b.total, have_release ? &to_release : nullptr);
        b.sequence = ++host.last;
        network.send_udp(net::command(net::kRead, host.epoch, b.sequence, body));
        have_release = false;
        queued.push_back(b);
      }
      wait_for([] { return !network.frames.empty() || !network.replies.empty(); }, 50);
      while (!network.replies.empty()) {
        const net::Reply& r = network.replies.front();
        if (r.opcode == (net::kList | 0x80) && r.sequence == list_sequence) {
          list_sequence = 0;
          uint16_t count = r.body.size() >= 4 ? net::get16(r.body, 2) : 0;
          for (uint16_t i = 0; i < count && 4 + 8u * (i + 1) <= r.body.size(); i++) {
            net::Name n{net::get16(r.body, 4 + 8 * i), net::get32(r.body, 8 + 8 * i)};
            if (r.body[6 + 8 * i] == 1 && !taken.count({n.slot, n.generation})) ready.push_back(n);
          }
        }
        if (r.status != net::kOk || (r.release_status != net::kOk && r.opcode == (net::kRead | 0x80)))
          note("reply %u: %s %s", r.sequence, net::status_name(r.status), net::status_name(r.release_status));
        // A segment overwritten since the LIST is refused, and its burst never comes
        if (r.opcode == (net::kRead | 0x80) && r.status != net::kOk)
          for (auto b = queued.begin(); b != queued.end(); ++b)
            if (b->sequence == r.sequence) {
              queued.erase(b);
              break;
            }
        network.replies.pop_front();
      }
      while (!network.frames.empty()) {
        net::DataFrame d = network.frames.front();
        network.frames.pop_front();
        if (!first_frame_ps) {
          first_frame_ps = d.time_ps;
          writes_at_start = sdram.write_commands;
          reads_at_start = sdram.read_commands;
        }
        writes_at_end = sdram.write_commands;
        reads_at_end = sdram.read_commands;
        last_frame_ps = d.time_ps;
        if (queued.empty() || !(d.name == queued.front().name)) {
          fail("full rate: data frame of slot %u outside the queued bursts", d.name.slot);
          return;
        }
        Burst& b = queued.front();
        b.received += uint32_t(d.payload.size());
        if (d.last) {
          check_leased(b.name, stride, checked, too_old);
          done.push_back(b.name);
          to_release = b.name;
          have_release = true;
          queued.pop_front();
          resume_ps = sim_time_ps + uint64_t(turnaround_us) * 1'000'000ull;
          note("full rate: segment %zu of %d read (slot %u)", done.size(), records, b.name.slot);
        }
      }
    }
    // From the first frame of the first record to the last frame of the last
    double seconds = double(last_frame_ps - first_frame_ps) * 1e-12;
    double bursts = double(writes_at_end - writes_at_start + reads_at_end - reads_at_start) / 8;
    note("full rate: %d records in %.3f ms, %.1f records/s over Ethernet (target 440), SDRAM %.1f MB/s written and read "
         "(about 230 expected)", records, seconds * 1e3, records / seconds, bursts * 256 / seconds / 1e6);
    // The SDRAM figure by its parts: eight column commands of 32 bytes make a burst
    note("full rate: window of %.3f ms holds %llu write and %llu read commands, %.1f and %.1f full-depth records of 8,448",
         seconds * 1e3, (unsigned long long)(writes_at_end - writes_at_start),
         (unsigned long long)(reads_at_end - reads_at_start), double(writes_at_end - writes_at_start) / 8448,
         double(reads_at_end - reads_at_start) / 8448);
    if (records / seconds < 440) fail("full rate: %.1f records/s, below 440", records / seconds);
    note("full rate: %d of %d segments checked in the SDRAM while leased, %d not checked because the testbench no "
         "longer keeps their samples", checked, records, too_old);
    if (checked + too_old != records) fail("full rate: %d segments neither checked nor too old", records - checked - too_old);
  }

  // A segment read in full, checked in the SDRAM before its release lets it be overwritten
  void check_leased(const net::Name& name, uint32_t stride, int& checked, int& too_old) {
    Segment s;
    s.name = name;
    s.base = uint64_t(name.slot) * stride * 2048;
    net::Bytes h = shadow(s.base, 48);
    uint64_t index = net::le64(h, 16);
    auto found = std::find_if(checker.accepted.rbegin(), checker.accepted.rend(),
                              [&](const Accepted& a) { return a.index == index; });
    if (found == checker.accepted.rend()) {
      fail("full rate: slot %u holds trigger index %llu, which was never accepted", name.slot, (unsigned long long)index);
      return;
    }
    s.trigger = *found;
    s.bytes = net::le16(h, 6) + 4 * s.trigger.length;
    s.bound = true;
    uint64_t first_block = (index - s.trigger.pre) >> 3;
    for (int c = 0; c < kChannels; c++)
      if (checker.entered_of(s.trigger.run, c).empty() ||
          checker.entered_of(s.trigger.run, c).begin()->first > first_block) {
        too_old++;
        return;
      }
    checked++;
    check_segment(shadow(s.base, s.bytes), s, format("SDRAM copy of slot %u generation %u", name.slot, name.generation).c_str());
  }

  // Event list entries since mark_events

  static int entry_kind(const std::string& name) {
    static const char* names[] = {"set", "invalid", "valid", "arm", "force", "trigger", "retrain", "drop", "sequence"};
    for (int kind = 1; kind <= 9; kind++)
      if (name == names[kind - 1]) return kind;
    throw std::runtime_error("unknown entry kind " + name);
  }

  // expect_entries KIND MIN MAX [CHANNEL [FIELD [VALUE]]]
  void expect_entries(const std::vector<std::string>& w) {
    int kind = entry_kind(w.at(1));
    uint64_t low = std::stoull(w.at(2), nullptr, 0), high = std::stoull(w.at(3), nullptr, 0);
    std::vector<int64_t> wanted;
    for (size_t i = 4; i < w.size() && i < 7; i++) wanted.push_back(std::stoll(w[i], nullptr, 0));
    uint64_t count = 0;
    std::string indices;
    for (size_t i = checker.event_mark; i < checker.event_log.size(); i++) {
      const auto& e = checker.event_log[i];
      if (e.kind != kind || (wanted.size() > 0 && e.channel != wanted[0]) ||
          (wanted.size() > 1 && e.field != wanted[1]) || (wanted.size() > 2 && e.value != uint32_t(wanted[2])))
        continue;
      count++;
      indices += format(" %llu", (unsigned long long)e.index);
    }
    std::string what = w[1];
    if (wanted.size() > 0) what += format(" entries of ch%lld", (long long)wanted[0]);
    else what += " entries";
    if (wanted.size() > 1) what += format(" field %02llx", (long long)wanted[1]);
    if (wanted.size() > 2) what += format(" value %lld", (long long)wanted[2]);
    if (count < low || count > high)
      fail("%llu %s since the mark (at index%s), expected %s to %s", (unsigned long long)count, what.c_str(),
           indices.empty() ? " none" : indices.c_str(), w[2].c_str(), w[3].c_str());
    else
      note("%llu %s since the mark (at index%s)", (unsigned long long)count, what.c_str(),
           indices.empty() ? " none" : indices.c_str());
  }

  // The last accepted trigger lies this many samples after the first ARM entry since the mark
  void expect_trigger_after_arm(uint64_t samples) {
    uint64_t arm = 0;
    bool found = false;
    for (size_t i = checker.event_mark; i < checker.event_log.size() && !found; i++)
      if (checker.event_log[i].kind == 4) {
        arm = checker.event_log[i].index;
        found = true;
      }
    if (!found || checker.accepted.empty()) {
      fail("expect_trigger_after_arm: %s", found ? "no trigger accepted" : "no ARM entry since the mark");
      return;
    }
    uint64_t got = checker.accepted.back().index, expected = arm + samples;
    if (got != expected)
      fail("trigger at index %llu, expected %llu, %llu samples after the first ARM entry since the mark (index %llu)",
           (unsigned long long)got, (unsigned long long)expected, (unsigned long long)samples, (unsigned long long)arm);
    else
      note("trigger at index %llu, %llu samples after the ARM entry at %llu", (unsigned long long)got,
           (unsigned long long)samples, (unsigned long long)arm);
  }

  // Polls a register back to back until its bits under the mask hold the value
  void wait_register(uint32_t address, uint32_t mask, uint32_t value, uint64_t limit_us) {
    uint64_t end = sim_time_ps + limit_us * 1'000'000ull;
    uint32_t now = read(address);
    int reads = 1;
    while ((now & mask) != (value & mask)) {
      if (sim_time_ps >= end) {
        fail("%04x still reads %08x after %llu us, waited for %08x in the bits of %08x", address, now,
             (unsigned long long)limit_us, value, mask);
        return;
      }
      service_rings();
      now = read(address);
      reads++;
    }
    note("%04x reads %08x after %d reads", address, now, reads);
  }

  // Every accepted trigger was drained into a segment, which is checked in full in the SDRAM, or
  // counted in DROPPED
  void expect_segments() {
    for (int i = 0; i < 1000 && (read(kSegStatus) & 0x12) != 0x10; i++) wait_ns(2000);
    uint32_t status = read(kSegStatus);
    if ((status & 0x12) != 0x10) fail("drain busy or not ready 2 ms on, SEG_STATUS %08x", status);
    uint32_t completed = read(kSegments), dropped = read(kSegDropped);
    size_t in_slot = 0, accepted = checker.accepted.size();
    std::string without;
    for (const Accepted& a : checker.accepted) {
      Segment s;
      s.trigger = a;
      if (bind(s, true)) {
        in_slot++;
        check_segment(shadow(s.base, s.bytes), s,
                      format("SDRAM copy of the segment of trigger %llu", (unsigned long long)a.index).c_str());
      } else {
        without += format(" %llu", (unsigned long long)a.index);
      }
    }
    if (completed + dropped != accepted || in_slot + dropped < accepted)
      fail("%zu triggers accepted, SEGMENTS %u and DROPPED %u, %zu in a slot, without a segment:%s", accepted,
           completed, dropped, in_slot, without.empty() ? " none" : without.c_str());
    else
      note("%zu triggers accepted, SEGMENTS %u and DROPPED %u, %zu in a slot", accepted, completed, dropped, in_slot);
  }

  // The fields of a channel from first to last written with the values they read, so that each is marked as written
  void rewrite_fields(int channel, int first, int last) {
    for (int field = std::max(first, 0x01); field <= std::min(last, 0x3F); field++) {
      if (field > 0x16 && field < 0x20) continue;
      uint32_t address = channel_register(channel, field);
      write(address, read(address));
    }
  }

  // apply_at_acceptance CH FIELD VALUE PRE_FIRST PRE_LAST STEP SPAN: for each PRE from the first
  // to the last an arm, a force, the field and its apply, written back to back, so that the
  // apply's block moves across the acceptance block. An apply of the offset, gain or taps makes
  // its block invalid, so each must leave INVALID at the index of its SET entry and VALID one
  // block later. The applies must have met every block from SPAN before to SPAN after the
  // acceptance block, or the sweep tested less than it aims at.
  void apply_at_acceptance(int channel, const std::string& name, uint32_t value, uint32_t pre_first,
                           uint32_t pre_last, uint32_t step, int64_t span) {
    int field = linkgen::field_id(name);
    if (field < 1 || field > 4 || channel >= kChannels)
      throw std::runtime_error("apply_at_acceptance takes a channel and its offset, gain or a tap");
    std::map<int64_t, int> offsets;
    int faults = 0;
    for (uint32_t pre = pre_first; pre <= pre_last; pre += std::max<uint32_t>(step, 1)) {
      write(kTrigPre, pre);
      arm_trigger();
      size_t from = checker.event_log.size(), before = checker.accepted.size();
      write(kTrigControl, 2);
      write(channel_register(channel, field), value);
      write(channel_register(channel, 0x40), 1);

      uint64_t set_index = 0;
      auto set_seen = [&] {
        for (size_t i = from; i < checker.event_log.size(); i++) {
          const auto& e = checker.event_log[i];
          if (e.kind == 1 && e.channel == channel && e.field == field) {
            set_index = e.index;
            return true;
          }
        }
        return false;
      };
      for (int i = 0; i < 400 && (checker.accepted.size() <= before || !set_seen()); i++) wait_clocks(16);
      if (checker.accepted.size() <= before || !set_seen()) {
        fail("PRE %u: %s", pre,
             checker.accepted.size() <= before ? "forced trigger not accepted" : "no SET entry of the apply");
        continue;
      }
      wait_clocks(64);

      int64_t offset = int64_t(set_index / 8) - int64_t(checker.accepted[before].release);
      offsets[offset]++;
      auto listed = [&](int kind, uint64_t index) {
        for (size_t i = from; i < checker.event_log.size(); i++) {
          const auto& e = checker.event_log[i];
          if (e.kind == kind && e.channel == channel && e.index == index) return true;
        }
        return false;
      };
      bool invalid = listed(2, set_index), valid = listed(3, set_index + 8);
      if ((!invalid || !valid) && ++faults <= kMaxReports)
        fail("PRE %u: apply of ch%d %s at index %llu, %lld blocks after the acceptance block %llu, left %s", pre,
             channel, name.c_str(), (unsigned long long)set_index, (long long)offset,
             (unsigned long long)checker.accepted[before].release,
             !invalid && !valid ? "neither INVALID nor VALID"
             : !invalid         ? "no INVALID entry at its index"
                                : "no VALID entry a block later");
    }
    std::string list, missed;
    for (auto& [offset, count] : offsets) list += format(" %lld", (long long)offset);
    for (int64_t offset = -span; offset <= span; offset++)
      if (!offsets.count(offset)) missed += format(" %lld", (long long)offset);
    note("applies at%s blocks from the acceptance, %d without their entries", list.c_str(), faults);
    if (!missed.empty()) fail("no apply at%s blocks from the acceptance, the sweep covers%s", missed.c_str(), list.c_str());
  }

  // udp_soft_reset 1|4: SOFT_RESET written over UDP with the system or the Ethernet bit. Such a
  // write holds its domain in reset for 1,024 control clocks and then clears the bit by itself,
  // and its reply may be lost. Like a host that hears nothing, the bench repeats the write every
  // 20 us with SOFT_RESET = 0 after it, and opens a new session once the old one answers SESSION
  // or has been silent for 100 us, for up to 400 us. A system reset ends the session, so the host
  // must go on in a new one. After an Ethernet reset it keeps its session, where the repeat gets
  // the stored reply. Either way the domain is reset exactly once and SOFT_RESET then reads 0.
  // The plants "reset_hold", "reset_count", "reset_session" and "reset_read" expect a hold 1 us
  // longer, two resets, the other domain's session outcome and SOFT_RESET = 1.
  void udp_soft_reset(uint32_t value) {
    if (value != 1 && value != 4) throw std::runtime_error("udp_soft_reset takes 1 or 4");
    constexpr uint64_t kRoundPs = 20'000'000, kSilencePs = 100'000'000, kLimitPs = 400'000'000;
    bool system = value == 1;
    const char* domain = system ? "system" : "Ethernet";
    const auto& spans = domain_resets[system ? 0 : 2];
    size_t resets_before = spans.size();

    uint32_t epoch = host.epoch, written_at = ++host.last, cleared_at = ++host.last;
    auto write_command = [&](uint32_t sequence, uint32_t data) {
      net::Bytes body;
      net::put16(body, uint16_t(kGlobalSoftReset));
      net::put16(body, 0);
      net::put32(body, data);
      network.send_udp(net::command(net::kRegWrite, epoch, sequence, body));
    };
    uint64_t nonce = host.nonce + 0x100, start = sim_time_ps;
    uint32_t base = written_at + 0x1000;
    net::Bytes open_body;
    net::put32(open_body, uint32_t(nonce >> 32));
    net::put32(open_body, uint32_t(nonce));

    // Host side until a session works again
    network.cut_allowed = true;
    write_command(written_at, value);
    bool written = false, cleared = false, refused = false, opening = false, opened = false;
    int replies = 0, rounds = 0;
    uint64_t next_round = start + kRoundPs;
    while (sim_time_ps < start + kLimitPs && !opened && !(written && cleared)) {
      wait_for([] { return !network.replies.empty(); }, double(next_round - std::min(next_round, sim_time_ps)) * 1e-6);
      while (!network.replies.empty()) {
        net::Reply r = network.replies.front();
        network.replies.pop_front();
        replies++;
        if (opening && r.opcode == (net::kOpen | 0x80)) {
          if (r.status != net::kOk || r.sequence != base)
            fail("OPEN after the %s reset answered %s sequence %u, expected OK %u", domain, net::status_name(r.status),
                 r.sequence, base);
          host = HostState{r.epoch, base, nonce, true};
          opened = true;
        } else if (r.epoch == epoch && r.status == net::kSession) {
          refused = true;
        } else if (r.epoch == epoch && r.opcode == (net::kRegWrite | 0x80) && r.status == net::kOk &&
                   (r.sequence == written_at || r.sequence == cleared_at)) {
          (r.sequence == written_at ? written : cleared) = true;
        } else {
          note("reply opcode %02x epoch %u sequence %u %s during the %s reset", r.opcode, r.epoch, r.sequence,
               net::status_name(r.status), domain);
        }
      }
      if (!opening && (refused || (replies == 0 && sim_time_ps >= start + kSilencePs))) {
        opening = true;
        network.send_udp(net::command(net::kOpen, 0, base, open_body));
        next_round = sim_time_ps + kRoundPs;
      }
      if (sim_time_ps >= next_round && !opened) {
        if (opening) {
          network.send_udp(net::command(net::kOpen, 0, base, open_body));
        } else {
          if (!written) write_command(written_at, value);
          write_command(cleared_at, 0);
          rounds++;
        }
        next_round += kRoundPs;
      }
    }

    // Copies of the answers above that were still on their way
    wait_for([] { return false; }, 10);
    network.cut_allowed = false;
    for (; !network.replies.empty(); network.replies.pop_front())
      note("late reply opcode %02x epoch %u sequence %u %s", network.replies.front().opcode,
           network.replies.front().epoch, network.replies.front().sequence,
           net::status_name(network.replies.front().status));

    size_t resets = spans.size() - resets_before;
    std::string held;
    for (size_t i = resets_before; i < spans.size(); i++)
      held += spans[i].ended ? format(" %.3f us", double(spans[i].fall_ps - spans[i].rise_ps) * 1e-6)
                             : std::string(" still held");
    note("SOFT_RESET = %u over UDP: %d rounds of repeats, %d replies, write %s%s%s, %s resets:%s", value, rounds,
         replies, written ? "answered" : "unanswered", refused ? ", old session refused" : "",
         opened ? ", new session" : "", domain, held.empty() ? " none" : held.c_str());
    if (!opened && !(written && cleared)) {
      fail("SOFT_RESET = %u over UDP: no session works %.0f us after the write (%d replies to %d rounds of repeats%s)",
           value, double(sim_time_ps - start) * 1e-6, replies, rounds, opening ? " and OPEN" : "");
      fail("SOFT_RESET = %u over UDP: %s resets since the write:%s", value, domain, held.empty() ? " none" : held.c_str());
      return;
    }

    bool expect_new = system != planted("reset_session");
    if (expect_new && !opened) fail("the session survived the %s reset, expected a new one", domain);
    if (!expect_new && (opened || refused))
      fail("the session was lost in the %s reset%s, expected it kept", domain, refused ? " (SESSION)" : "");
    size_t expected_resets = planted("reset_count") ? 2 : 1;
    double hold_us = 1024 * 0.02 + (planted("reset_hold") ? 1.0 : 0.0);
    double last_us = resets ? double(spans.back().fall_ps - spans.back().rise_ps) * 1e-6 : 0;
    if (resets != expected_resets || !spans.back().ended)
      fail("SOFT_RESET = %u over UDP: %s resets since the write:%s, expected %zu", value, domain,
           held.empty() ? " none" : held.c_str(), expected_resets);
    else if (last_us < hold_us - 0.1 || last_us > hold_us + 1.0)
      fail("SOFT_RESET = %u over UDP: the %s reset lasted%s, expected %.2f us to 1 us more", value, domain,
           held.c_str(), hold_us);
    uint32_t expected = planted("reset_read") ? 1 : 0;
    uint32_t now = udp_read(kGlobalSoftReset);
    if (now != expected) fail("SOFT_RESET reads %08x over UDP after the %s reset, expected %08x", now, domain, expected);
  }

  // Sequence limits taken from the reference's own A-to-B distance

  struct LimitTest {
    bool set = false, up = false;
    uint32_t distance = 0, limit = 0;
    uint64_t from_block = 0;
  };
  std::array<LimitTest, kChannels> limit_test;
  std::array<std::set<int>, 2> phases_tested;       // A's sample in its block, silent and firing

  // seq_limit up|down CH...: SEQ_LIMIT of each channel from its A-to-B distance, rounded up (B
  // must fire) or one sample below that (B must not). The distance is taken once three instances
  // in a row agree, because the loop settles for a while after the link starts, or else from the
  // last of two more instances.
  void seq_limit(bool up, const std::vector<int>& channels) {
    auto distance_of = [](const Checker::Instance& instance) { return instance.b_end - instance.a_end; };
    auto settled = [&](int c) {
      const auto& seen = checker.instances[size_t(c)];
      size_t n = seen.size();
      return n >= 3 && distance_of(seen[n - 2]) == distance_of(seen[n - 1]) &&
             distance_of(seen[n - 3]) == distance_of(seen[n - 1]);
    };
    std::array<size_t, kChannels> start{};
    for (int c : channels) start[size_t(c)] = checker.instances[size_t(c)].size();
    auto ready = [&] {
      for (int c : channels)
        if (!settled(c) && checker.instances[size_t(c)].size() < start[size_t(c)] + 2) return false;
      return true;
    };
    for (int i = 0; i < 3200 && !ready(); i++) {
      service_rings();
      wait_clocks(16);
    }
    for (int c : channels) {
      const auto& seen = checker.instances[size_t(c)];
      if (seen.empty()) {
        fail("ch%d: no A followed by B in the reference to take the limit from", c);
        continue;
      }
      if (!settled(c)) {
        std::string list;
        for (size_t i = seen.size() > 4 ? seen.size() - 4 : 0; i < seen.size(); i++)
          list += format(" %u", distance_of(seen[i]));
        note("ch%d: the last A-to-B distances do not agree yet (%s ), taking the last", c, list.c_str());
      }
      uint32_t distance = distance_of(seen.back());
      uint32_t limit = (distance + 255) / 256 - (up ? 0 : 1);
      write(channel_register(c, 0x16), limit);
      write(channel_register(c, 0x40), 1);
      limit_test[size_t(c)] = {true, up, distance, limit, (checker.chain_index + 64) & kBlockMask};
      note("ch%d: A to B %u/256 samples (A at sample %d of its block), SEQ_LIMIT %u", c, distance,
           seen.back().phase, limit);
    }
  }

  // expect_sequence fires|silent CH...: every A-to-B instance of each channel after its limit was
  // set fires exactly when A to B is at most the limit, and one of them has the distance that the
  // limit came from, at which B must fire or not as asked. Where the loop still moves the distance
  // from one instance to the next, the first that rounds up to the same sample stands in for it.
  void expect_sequence(bool fires, const std::vector<int>& channels) {
    bool expected = planted("sequence") ? !fires : fires;
    for (int c : channels) {
      const LimitTest& test = limit_test[size_t(c)];
      if (!test.set || test.up != fires) {
        fail("ch%d: expect_sequence without a limit rounded %s before it", c, fires ? "up" : "down");
        continue;
      }
      const Checker::Instance* exact = nullptr;
      const Checker::Instance* same_sample = nullptr;
      size_t checked = 0;
      auto look = [&] {
        checked = 0;
        exact = same_sample = nullptr;
        for (const auto& instance : checker.instances[size_t(c)]) {
          uint64_t a_block = (instance.b_block - (instance.b_end - instance.a_end) / 2048 - 1) & kBlockMask;
          if (int64_t(((a_block - test.from_block) & kBlockMask) << 3) < 0 || instance.fired < 0) continue;
          checked++;
          uint32_t distance = instance.b_end - instance.a_end;
          if (distance == test.distance && !exact) exact = &instance;
          if ((distance + 255) / 256 == (test.distance + 255) / 256 && !same_sample) same_sample = &instance;
        }
        return exact != nullptr || same_sample != nullptr || checked >= 8;
      };
      for (int i = 0; i < 1600 && !look(); i++) {
        service_rings();
        wait_clocks(16);
      }
      // At 1 Mb/s the loop still moves A to B by a few 1/256 sample from one instance to the next, so an
      // instance that rounds up to the same sample decides the test as well
      if (!exact && same_sample) {
        note("ch%d: no instance with A to B %u/256 samples, taking %u/256, which rounds up to the same sample", c,
             test.distance, same_sample->b_end - same_sample->a_end);
        exact = same_sample;
      }
      if (!exact) {
        fail("ch%d: none of %zu A-to-B instances after the limit rounds up to the %u samples it came from", c, checked,
             (test.distance + 255) / 256);
        continue;
      }
      for (const auto& instance : checker.instances[size_t(c)]) {
        if (&instance == exact) break;
        uint64_t a_block = (instance.b_block - (instance.b_end - instance.a_end) / 2048 - 1) & kBlockMask;
        if (int64_t(((a_block - test.from_block) & kBlockMask) << 3) < 0) continue;
        uint32_t distance = instance.b_end - instance.a_end;
        if (instance.fired != (distance <= 256 * test.limit ? 1 : 0))
          fail("ch%d: B at block %llu with A to B %u/256 samples and SEQ_LIMIT %u %s", c,
               (unsigned long long)instance.b_block, distance, test.limit, instance.fired ? "fired" : "did not fire");
        note("ch%d: B at block %llu, A to B %u/256 samples, limit %u: %s, not the measured distance", c,
             (unsigned long long)instance.b_block, distance, test.limit, instance.fired ? "fired" : "silent");
      }
      uint32_t distance = exact->b_end - exact->a_end;
      if (exact->fired != (expected ? 1 : 0))
        fail("ch%d: B at block %llu with A to B %u/256 samples and SEQ_LIMIT %u %s, expected it %s", c,
             (unsigned long long)exact->b_block, distance, test.limit, exact->fired ? "fired" : "did not fire",
             expected ? "to fire" : "not to fire");
      else
        phases_tested[fires ? 1 : 0].insert(exact->phase);
      note("ch%d: B at block %llu, A at sample %d of its block, A to B %u/256 samples, limit %u: %s", c,
           (unsigned long long)exact->b_block, exact->phase, distance, test.limit, exact->fired ? "fired" : "silent");
    }
  }

  void execute(const std::vector<std::string>& w) {
    const std::string& cmd = w[0];
    auto number = [&](size_t i) -> uint64_t {
      if (i >= w.size()) throw std::runtime_error("missing argument");
      return std::stoull(w[i], nullptr, 0);
    };
    if (cmd == "power_up") {
      call(kOpPowerUp, int(number(1)));
    } else if (cmd == "model_lag") {
      // An apply that carries every field lists its SET entries over about 110 clocks
      model_lag = int(number(1));
    } else if (cmd == "index_start") {
      // index_start CARRY BLOCKS: the sample counter starts BLOCKS blocks below
      // CARRY (0 stands for 2^64), written in the first clock after the reset
      uint64_t start = number(1) - 8 * number(2);
      call(kOpSetIndex, int(uint32_t(start >> 3)), int(uint32_t(start >> 35)));
      note("sample index starts at %llu (0x%llx)", (unsigned long long)start, (unsigned long long)start);
    } else if (cmd == "train") {
      train();
    } else if (cmd == "wait_trained") {
      wait_trained(int(number(1)));
    } else if (cmd == "latency") {
      // From here on every valid block must hold the ADC samples at this latency
      checker.latency_lock = true;
      for (int c = 0; c < kChannels; c++) {
        if (!checker.latency_known[c]) fail("ch%d: sample latency unknown", c);
        note("ch%d: sample latency %lld ps (%.2f samples), index = ADC sample + %lld", c,
             (long long)checker.latency_ps[c], checker.latency_ps[c] / 2000.0, (long long)checker.index_offset[c]);
      }
      if (latency_reference.empty()) latency_reference.assign(checker.latency_ps.begin(), checker.latency_ps.end());
    } else if (cmd == "link") {
      linkgen::CaseConfig config = linkgen::read_case(w[1]);
      source.generator = std::make_unique<linkgen::Generator>(config);
      case_events = config.events;
      if (w.size() > 2 && w[2] == "noevents") case_events.clear();
      std::stable_sort(case_events.begin(), case_events.end(),
                       [](const auto& a, const auto& b) { return a.index < b.index; });
      next_case_event = 0;
      note("link %s: %llu blocks", w[1].c_str(), (unsigned long long)config.blocks);
    } else if (cmd == "configure") {
      // The case's settings at its start, written and applied on every channel
      if (!source.generator) throw std::runtime_error("configure needs a link");
      std::set<int> channels;
      uint64_t base = source.generator->config().start_block * 8;
      for (const auto& e : source.generator->model_events()) {
        if (e.index != base || e.kind != "SET") continue;
        set_field(e.channel, e.field, uint32_t(e.value));
        if (e.channel < kChannels) channels.insert(e.channel);
      }
      for (int c : channels) write(channel_register(c, 0x40), 1);
    } else if (cmd == "traffic") {
      // The link starts at an ADC sample a little ahead of now, and the case
      // blocks count from the trigger block that carries it. With "aligned"
      // that sample starts a block, so link_start sets the phase in the block.
      source.traffic_base = source.newest + 64;
      if (w.size() > 1 && w[1] == "aligned")
        while ((source.traffic_base + checker.index_offset[0]) & 7) source.traffic_base++;
      source.traffic = true;
      if (!checker.latency_known[0]) throw std::runtime_error("traffic before the sample latency is known");
      traffic_block = (uint64_t(source.traffic_base + checker.index_offset[0]) + 7) / 8;
      note("traffic from ADC sample %lld, trigger block %llu", (long long)source.traffic_base,
           (unsigned long long)traffic_block);
    } else if (cmd == "square") {
      // square PERIOD LOW HIGH RAMP D0 D1 D2 D3 PHASE: the rising ramp of channel c
      // starts D_c samples after an ADC sample whose sample index is PHASE modulo 8
      if (!checker.latency_known[0]) throw std::runtime_error("square before the sample latency is known");
      source.square_period = int64_t(number(1));
      source.square_low = int(number(2));
      source.square_high = int(number(3));
      source.square_ramp = int64_t(number(4));
      for (int c = 0; c < kChannels; c++) source.square_delay[c] = std::stoll(w[5 + c]);
      int64_t base = source.newest + 256;
      int64_t phase = int64_t(number(9));
      while (((base + checker.index_offset[0]) & 7) != phase) base++;
      source.square_base = base;
      checker.decisions_from = uint64_t(base - 64 + checker.index_offset[0]);
      for (auto& text : checker.last_decision) text.clear();
      source.square = true;
      traffic_block = uint64_t(base + checker.index_offset[0]) / 8;
      note("square wave from ADC sample %lld, sample index %lld, trigger block %llu", (long long)base,
           (long long)(base + checker.index_offset[0]), (unsigned long long)traffic_block);
    } else if (cmd == "expect_source") {
      // The last accepted trigger came from this source
      int expected = int(number(1));
      if (checker.accepted.empty()) fail("no trigger accepted, expected one from source %d", expected);
      else if (checker.accepted.back().source != expected)
        fail("last trigger from source %d, expected %d", checker.accepted.back().source, expected);
    } else if (cmd == "expect_mode") {
      // The last accepted trigger had this mode
      if (checker.accepted.empty()) fail("no trigger accepted, expected one of mode %s", w.at(1).c_str());
      else if (checker.accepted.back().mode != int(number(1)))
        fail("last trigger of mode %d, expected %s", checker.accepted.back().mode, w[1].c_str());
    } else if (cmd == "trigger_record") {
      // trigger_record last|kept|zero: TRIGGER against the last accepted trigger, the words that
      // the last "trigger_record last" read, or the reset value
      const std::string& against = w.at(1);
      std::array<uint32_t, 3> expected{};
      if (against == "last") {
        if (checker.accepted.empty()) throw std::runtime_error("trigger_record last before any acceptance");
        const Accepted& a = checker.accepted.back();
        expected = {uint32_t(a.index), uint32_t(a.index >> 32), uint32_t(a.frac << 8 | a.source << 4 | a.mode)};
      } else if (against == "kept") {
        if (!trigger_record_taken) throw std::runtime_error("trigger_record kept before trigger_record last");
        expected = trigger_record;
      } else if (against != "zero") {
        throw std::runtime_error("trigger_record takes last, kept or zero");
      }
      std::array<uint32_t, 3> got{read(kTrigRecord), read(kTrigRecord + 1), read(kTrigRecord + 2)};
      if (got != expected)
        fail("TRIGGER reads %08x %08x %08x, expected %08x %08x %08x (%s)", got[0], got[1], got[2], expected[0],
             expected[1], expected[2], against.c_str());
      else
        note("TRIGGER reads %08x %08x %08x (%s)", got[0], got[1], got[2], against.c_str());
      if (against == "last") {
        trigger_record = got;
        trigger_record_taken = true;
      }
    } else if (cmd == "expect_invalid_record") {
      if (last_record_invalid == 0) fail("last record holds no invalid samples");
    } else if (cmd == "wait_trigger") {
      size_t before = size_t(number(1));
      uint64_t limit = number(2);
      for (uint64_t i = 0; i < limit * 4 && checker.accepted.size() <= before; i++) wait_ns(250);
      if (checker.accepted.size() <= before) fail("trigger %zu not accepted within %llu us", before + 1, (unsigned long long)limit);
    } else if (cmd == "same_index") {
      // The first qualified event of every listed channel after the last arm has one index and fraction
      std::string first;
      for (size_t i = 1; i < w.size(); i++) {
        int c = int(number(i));
        const std::string& seen = checker.last_decision[c];
        if (seen.empty()) fail("ch%d decided no event", c);
        else if (first.empty()) first = seen;
        else if (seen != first) fail("ch%d decided %s, ch%s decided %s", c, seen.c_str(), w[1].c_str(), first.c_str());
      }
      note("first decisions: %s", first.c_str());
    } else if (cmd == "expect_earliest") {
      // The last trigger came from the listed channel whose first decision after the arm was
      // earliest, by index, then fraction, then channel number
      int best = -1;
      for (size_t i = 1; i < w.size(); i++) {
        int c = int(number(i));
        if (checker.last_decision[c].empty()) {
          fail("ch%d decided no event after the arm", c);
          continue;
        }
        if (best < 0 || checker.first_decided[c] < checker.first_decided[best]) best = c;
        note("ch%d first decision after the arm: %s", c, checker.last_decision[c].c_str());
      }
      if (planted("earliest") && best >= 0) best = (best + 1) % kChannels;
      if (checker.accepted.empty() || best < 0 || checker.accepted.back().source != best)
        fail("last trigger from source %d, expected %d, the earliest decision of the channels listed",
             checker.accepted.empty() ? -1 : checker.accepted.back().source, best);
    } else if (cmd == "latency_equal") {
      check_latency();
    } else if (cmd == "run") {
      run_to(number(1));
    } else if (cmd == "wait_index") {
      // wait_index CARRY BLOCKS: until the block BLOCKS below CARRY (0 stands for 2^64) enters
      uint64_t target = ((number(1) >> 3) - number(2)) & kBlockMask;
      while (int64_t(((checker.chain_index - target) & kBlockMask) << 3) < 0) {
        service_rings();
        wait_clocks(16);
      }
    } else if (cmd == "expect_b_silent") {
      // The last B of each channel followed an A in the reference's symbols and did not fire, so
      // something closed the window between them
      for (size_t i = 1; i < w.size(); i++) {
        int c = int(number(i));
        const auto& seen = checker.instances[size_t(c)];
        bool recent = !seen.empty() && seen.back().fired >= 0 &&
                      int64_t(((checker.chain_index - seen.back().b_block) & kBlockMask) << 3) < int64_t(2000) << 3;
        if (!recent) fail("ch%d: no B after an A decided in the last 2,000 blocks", c);
        else if (seen.back().fired != 0)
          fail("ch%d: B at block %llu fired for the A before it", c, (unsigned long long)seen.back().b_block);
      }
    } else if (cmd == "expect_across") {
      // expect_across CARRY: on every channel an A-to-B instance of the reference spans the index
      uint64_t carry = (number(1) >> 3) & kBlockMask;
      for (int c = 0; c < kChannels; c++) {
        bool found = false;
        for (const auto& instance : checker.instances[size_t(c)]) {
          uint64_t a_block = (instance.b_block - (instance.b_end - instance.a_end) / 2048) & kBlockMask;
          bool a_before = int64_t(((carry - a_block) & kBlockMask) << 3) > 0;
          bool b_after = int64_t(((instance.b_block - carry) & kBlockMask) << 3) >= 0;
          found |= a_before && b_after && instance.fired == 1;
        }
        if (!found || (planted("across") && c == 0))
          fail("ch%d: no B fired for an A before the carry at block %llu", c, (unsigned long long)carry);
      }
    } else if (cmd == "run_phase") {
      // run_phase PERIOD OFFSET: up to the next traffic block at OFFSET in a period of PERIOD blocks
      int64_t now = std::max<int64_t>(traffic_now(), 0), period = int64_t(number(1)), offset = int64_t(number(2));
      run_to(uint64_t(now + 1 + ((offset - now - 1) % period + period) % period));
    } else if (cmd == "run_more") {
      run_to(uint64_t(std::max<int64_t>(traffic_now(), 0)) + number(1));
    } else if (cmd == "set") {
      set_field(int(number(1)), w[2], uint32_t(std::stoll(w[3], nullptr, 0)));
    } else if (cmd == "apply") {
      write(channel_register(int(number(1)), 0x40), 1);
    } else if (cmd == "sys") {
      set_field(kChannels, w[1], uint32_t(number(2)));
    } else if (cmd == "arm") {
      arm_trigger();
    } else if (cmd == "force") {
      write(kTrigControl, 2);
    } else if (cmd == "wait_us") {
      uint64_t us = number(1);
      for (uint64_t i = 0; i < us; i++) {
        service_rings();
        wait_ns(1000);
      }
    } else if (cmd == "wait_clocks") {
      wait_clocks(int(number(1)));
    } else if (cmd == "rings") {
      // Waits up to the given time for the rings of every accepted trigger
      uint64_t us = number(1);
      // A drain reads a full-depth record in about 0.6 ms
      us = std::max<uint64_t>(us, 1000);
      for (uint64_t i = 0; i < us * 4 && !checker.ring_due.empty(); i++) {
        service_rings();
        if (!checker.ring_due.empty()) wait_ns(250);
      }
      if (!checker.ring_due.empty()) fail("rings not frozen %llu us after the trigger", (unsigned long long)us);
    } else if (cmd == "retune") {
      // ADC clock stop of a whole number of microseconds, through the ADC serial port
      int c = int(number(1));
      write(adc_register(c, 0x0B), (0x020u << 8) | uint32_t(number(2)));
    } else if (cmd == "power_cycle") {
      // Both board clocks off for the given time, new ADC skews, then training again
      checker.latency_lock = false;
      checker.latency_known.fill(false);
      network.ip_id_restart = true;
      call(kOpPowerOff, int(number(2) * 1000), int(number(1)));
    } else if (cmd == "stop") {
      call(kOpStopAdc, int(number(1)), int(number(2) * 1000));
    } else if (cmd == "table") {
      // table CH BANK POLARITY SHIFT: entry raw gets min(255, raw + SHIFT)
      int c = int(number(1)), bank = int(number(2)), polarity = int(number(3)), shift = int(number(4));
      write(channel_register(c, 0x48), uint32_t(bank << 9 | polarity << 8));
      for (int raw = 0; raw < 256; raw++) {
        int value = std::min(255, raw + shift);
        write(channel_register(c, 0x49), uint32_t(value));
        checker.tables.push_back({c, bank, polarity, raw, value});
        if (checker.model) checker.model->write_table(c, bank, polarity, raw, uint8_t(value));
      }
    } else if (cmd == "sync_skew") {
      // Board skew of an ADC's SYNC input, in ps, in place of the one drawn at power-up
      call(kOpSyncSkew, int(number(1)), int(number(2)));
    } else if (cmd == "glitch") {
      // The sample reference misses one rising edge
      call(kOpStopRef, 8);
    } else if (cmd == "unlock") {
      call(kOpStopRef, int(number(1) * 1000));
    } else if (cmd == "reset") {
      reset_domain(w[1]);
    } else if (cmd == "expect_triggers") {
      int expected = int(number(1));
      int got = int(checker.accepted.size());
      if (got != expected) fail("%d triggers accepted, expected %d", got, expected);
    } else if (cmd == "expect_retrains") {
      // Retrain count of each listed channel has grown by the given number
      int count = int(number(1));
      for (size_t i = 2; i < w.size(); i++) {
        int c = int(number(i));
        uint32_t value = read(adc_register(c, 0x02));
        int now = int(value & 0xFFFF);
        int sticky = int(value >> 31);
        if (now != retrain_count[c] + count || sticky != (count > 0 ? 1 : 0))
          fail("ch%d: retrain count %d sticky %d, expected %d and %d", c, now, sticky, retrain_count[c] + count,
               count > 0 ? 1 : 0);
        retrain_count[c] = now;
        write(adc_register(c, 0x02), 0x80000000u);
      }
    } else if (cmd == "events") {
      drain_event_list();
    } else if (cmd == "write") {
      write(uint32_t(number(1)), uint32_t(number(2)));
    } else if (cmd == "read") {
      // read ADDRESS [VALUE [MASK]]
      uint32_t value = read(uint32_t(number(1)));
      uint32_t mask = w.size() > 3 ? uint32_t(number(3)) : ~0u;
      if (w.size() > 2 && (value & mask) != (uint32_t(number(2)) & mask))
        fail("read of %s gave %08x, expected %s%s", w[1].c_str(), value, w[2].c_str(),
             w.size() > 3 ? (" in the bits of " + w[3]).c_str() : "");
    } else if (cmd == "read_near_reset") {
      read_near_reset(w);
    } else if (cmd == "table_write_reset") {
      table_write_reset(int(number(1)), w.at(2), int(number(3)), uint32_t(number(4)));
    } else if (cmd == "write_fields") {
      write_fields(int(number(1)));
    } else if (cmd == "table_run") {
      table_run(int(number(1)), uint32_t(number(2)) & 0x3FF, uint32_t(number(3)), int(number(4)));
    } else if (cmd == "read_unlock") {
      read_unlock(w);
    } else if (cmd == "expect_edge_raws") {
      expect_edge_raws(int(number(1)), int(number(2)) & 1, int(number(3)) & 0xFF, int(number(4)) & 0xFF, number(5));
    } else if (cmd == "eth_ppm") {
      // Receive clock against the system clock, in ppm, from 0 to +-125
      int ppm = std::stoi(w.at(1));
      if (ppm < -125 || ppm > 125) throw std::runtime_error("eth_ppm beyond +-125");
      call(kOpOscPpm, ppm);
      note("system clock offset so that the receive clock runs %+d ppm against it", ppm);
    } else if (cmd == "net_up") {
      wait_link(w.size() > 1 ? int(number(1)) : 200);
    } else if (cmd == "arp") {
      arp();
    } else if (cmd == "ping") {
      ping(int(number(1)), uint16_t(w.size() > 2 ? number(2) : 1));
    } else if (cmd == "drop_frame") {
      dropped_frame(w.at(1));
    } else if (cmd == "open") {
      host_open(number(1), w.size() > 2 ? uint32_t(number(2)) : 0);
    } else if (cmd == "udp_read") {
      uint32_t value = udp_read(uint32_t(number(1)));
      if (w.size() > 2 && value != uint32_t(number(2)))
        fail("REG_READ of %s over UDP gave %08x, expected %s", w[1].c_str(), value, w[2].c_str());
    } else if (cmd == "udp_write") {
      udp_write(uint32_t(number(1)), uint32_t(number(2)), w.size() > 3 ? net::status_code(w[3]) : net::kOk);
    } else if (cmd == "udp_read_status") {
      udp_read(uint32_t(number(1)), net::status_code(w.at(2)));
    } else if (cmd == "write_err") {
      // A write that the register bus must refuse, and the register keeps its value
      uint32_t address = uint32_t(number(1));
      uint32_t before = read(address);
      Result r = call(kOpWrite, int(address), int(uint32_t(number(2))));
      if (!r.err) fail("write of %04x = %s was accepted", address, w[2].c_str());
      else if (w.size() > 3 && r.data != uint32_t(number(3))) fail("write of %04x = %s refused with %08x, expected %s", address, w[2].c_str(), r.data, w[3].c_str());
      uint32_t after = read(address);
      if (after != before) fail("refused write of %04x changed it from %08x to %08x", address, before, after);
      note("write of %04x = %s refused with %08x", address, w[2].c_str(), r.data);
    } else if (cmd == "seg_layout") {
      // seg_layout SLOTS OVERWRITE LENGTH PAYLOAD LEASE_TIMEOUT_MS
      seg_layout(uint32_t(number(1)), uint32_t(number(2)), uint32_t(number(3)), uint32_t(number(4)), uint32_t(number(5)));
    } else if (cmd == "events_unread") {
      events_unread(int(number(1)));
    } else if (cmd == "seg_control") {
      write(kSegControl, uint32_t(number(1)));
    } else if (cmd == "segment") {
      make_segment(w.at(1));
    } else if (cmd == "segment_of_trigger") {
      // segment_of_trigger LABEL N [LIMIT_US]: binds the segment drained for accepted trigger N
      size_t n = size_t(number(2));
      int tries = w.size() > 3 ? int(number(3) / 2) + 1 : 1000;
      if (n >= checker.accepted.size()) {
        fail("trigger %zu not accepted", n + 1);
        return;
      }
      Segment s;
      s.trigger = checker.accepted[n];
      // The header's first burst may be written before the drain ends, so wait for the drain to go idle
      for (int i = 0; i < tries && !bind(s, true); i++) wait_ns(2000);
      for (int i = 0; i < 1000 && (read(kSegStatus) & 2); i++) wait_ns(2000);
      // Taken again, because the copy above may predate the freeze and its symbol positions
      s.trigger = checker.accepted[n];
      if (!bind(s)) return;
      segments[w[1]] = s;
      int differences = check_segment(shadow(s.base, s.bytes), s, ("SDRAM copy of segment " + w[1]).c_str());
      note("segment %s is slot %u generation %u, %d differences in the SDRAM", w[1].c_str(), s.name.slot,
           s.name.generation, differences);
    } else if (cmd == "release") {
      // release LABEL [STATUS]: RELEASE of a bound segment over UDP, answered OK or STATUS
      auto found = segments.find(w.at(1));
      if (found == segments.end()) throw std::runtime_error("no segment " + w[1]);
      int expected = w.size() > 2 ? net::status_code(w[2]) : net::kOk;
      if (expected < 0) throw std::runtime_error("unknown status " + w[2]);
      net::Bytes body;
      net::put_name(body, found->second.name);
      net::Reply r;
      if (!transact(net::kRelease, body, r)) return;
      if (r.status != expected)
        fail("RELEASE of segment %s answered %s, expected %s", w[1].c_str(), net::status_name(r.status),
             net::status_name(expected));
      note("RELEASE of segment %s (slot %u generation %u) answered %s", w[1].c_str(), found->second.name.slot,
           found->second.name.generation, net::status_name(r.status));
    } else if (cmd == "read_segment") {
      read_segment(w.at(1), w.size() > 2 && w[2] == "release");
    } else if (cmd == "protocol") {
      run_protocol(w.at(1));
    } else if (cmd == "expect_refresh") {
      // Every AUTO REFRESH after initialization at most 73 clocks after its 975-clock slot
      if (!sdram.initialized) fail("SDRAM never initialized on its pins");
      else if (sdram.max_refresh_gap > (planted("refresh") ? 975u : 975u + 73u) || sdram.refreshes == 0)
        fail("SDRAM refresh gap up to %llu clocks with %llu refreshes, allowed 1048", (unsigned long long)sdram.max_refresh_gap,
             (unsigned long long)sdram.refreshes);
      uint32_t wait_max = read(kReadWaitMax);
      if (wait_max > 82) fail("READ_WAIT_MAX is %u clocks, allowed 82", wait_max);
      note("SDRAM: %llu refreshes, longest gap %llu clocks, %llu write and %llu read commands, READ_WAIT_MAX %u",
           (unsigned long long)sdram.refreshes, (unsigned long long)sdram.max_refresh_gap,
           (unsigned long long)sdram.write_commands, (unsigned long long)sdram.read_commands, wait_max);
    } else if (cmd == "meet_register") {
      meet_register(uint32_t(number(1)));
    } else if (cmd == "flash") {
      flash_command(w);
    } else if (cmd == "flash_update") {
      flash_update(int(number(1)), int(number(2)), int(number(3)));
    } else if (cmd == "expect_flash") {
      // expect_flash PROGRAMS ERASES: commands seen on the SPI pins since the start
      if (flash_monitor.programs != int(number(1)) || flash_monitor.erases != int(number(2)))
        fail("flash pins saw %d page programs and %d sector erases, expected %s and %s", flash_monitor.programs,
             flash_monitor.erases, w[1].c_str(), w[2].c_str());
    } else if (cmd == "mdio_write") {
      mdio(false, int(number(1)), int(number(2)), uint32_t(number(3)));
    } else if (cmd == "mdio_read") {
      uint32_t value = mdio(true, int(number(1)), int(number(2)), 0);
      if (w.size() > 3 && value != uint32_t(number(3)))
        fail("MDIO read of PHY %s register %s gave %04x, expected %s", w[1].c_str(), w[2].c_str(), value, w[3].c_str());
    } else if (cmd == "mdio_ready") {
      wait_mdio_ready(int(number(1)));
    } else if (cmd == "repeat_during_long") {
      repeat_during_long();
    } else if (cmd == "net_reset_readout") {
      net_reset_readout(w.at(1));
    } else if (cmd == "link_drop_readout") {
      net_reset_readout(w.at(1), int(number(2)));
    } else if (cmd == "session_lost") {
      // After a system reset every command but OPEN is refused with SESSION
      net::Reply r;
      net::Bytes body;
      net::put16(body, uint16_t(kNetId));
      net::put16(body, 0);
      if (transact(net::kRegRead, body, r) && r.status != net::kSession)
        fail("command after a system reset answered %s, expected SESSION", net::status_name(r.status));
    } else if (cmd == "full_rate") {
      full_rate(int(number(1)), uint32_t(number(2)));
    } else if (cmd == "ping_burst") {
      ping_burst(int(number(1)), int(number(2)), w.size() > 3 && w[3] == "counted");
    } else if (cmd == "ping_series") {
      for (int k = 0; k < int(number(1)); k++) ping(int(number(2)), uint16_t(10 + k));
    } else if (cmd == "reset_during_read") {
      reset_during_read(w.at(1), w.at(2));
    } else if (cmd == "phy_reset_skip") {
      // The PHY reset sequence of 15 ms is cut short: its counter is moved to the end
      call(kOpPhySkip);
    } else if (cmd == "mdio_absent") {
      write(kMdioCommand, 0x80000000u | uint32_t(number(1) & 31) << 21 | uint32_t(number(2) & 31) << 16);
      for (int i = 0; i < 100 && (read(kMdioStatus) & 1); i++) wait_ns(2000);
      uint32_t status = read(kMdioStatus), data = read(kMdioData) & 0xFFFF;
      if (!(status & 0x10) || data != 0xFFFF)
        fail("MDIO read of absent PHY %s gave status %08x data %04x, expected bit 4 and ffff", w[1].c_str(), status, data);
    } else if (cmd == "bad_command") {
      // A malformed datagram is answered with BAD_COMMAND and leaves its sequence number unused
      const std::string& kind = w.at(1);
      net::Bytes body;
      net::put16(body, uint16_t(kNetId));
      net::put16(body, 0);
      net::Bytes datagram = net::command(net::kRegRead, host.epoch, host.last + 1, body);
      if (kind == "magic") datagram[1] ^= 0x10;
      else if (kind == "version") datagram[2] = 2;
      else if (kind == "opcode") datagram[3] = 0x7F;
      else if (kind == "length") datagram[13] += 4;
      else throw std::runtime_error("unknown malformation " + kind);
      network.send_udp(datagram);
      net::Reply r;
      if (next_reply(r, 400, ("a datagram with a bad " + kind).c_str()) &&
          (r.status != net::kBadCommand || (kind != "magic" && r.sequence != host.last + 1)))
        fail("datagram with a bad %s answered %s for sequence %u", kind.c_str(), net::status_name(r.status), r.sequence);
      uint32_t value = udp_read(kNetId);
      if (value != 0x4554484D) fail("REG_READ after a bad %s gave %08x", kind.c_str(), value);
    } else if (cmd == "expect_header_flags") {
      expect_header_flags({number(1), number(2), number(3), number(4)}, w.size() > 5 ? number(5) : 0xFF);
    } else if (cmd == "ip_id") {
      // ip_id LAST: identification of the last IPv4 frame from the image
      if (!network.ip_id_frames || network.last_ip_id != uint16_t(number(1)))
        fail("last IPv4 identification %u after %llu frames, expected %s", network.last_ip_id,
             (unsigned long long)network.ip_id_frames, w[1].c_str());
    } else if (cmd == "address_during_read") {
      // address_during_read SEGMENT mac|ip|port VALUE [debug]
      address_during_read(w.at(1), w.at(2), number(3), w.size() > 4 && w[4] == "debug");
    } else if (cmd == "payload_during_read") {
      payload_during_read(w.at(1), uint32_t(number(2)), w.size() > 3 && w[3] == "debug");
    } else if (cmd == "jtag_tap_reset") {
      jtag_tap_reset(uint32_t(number(1)), uint32_t(number(2)));
    } else if (cmd == "lease_timing") {
      lease_timing(w.at(1), uint32_t(number(2)));
    } else if (cmd == "phy_event") {
      phy_event(int(number(1)));
    } else if (cmd == "expect_phy_irq") {
      expect_phy_irq(uint32_t(number(1)), uint32_t(number(2)));
    } else if (cmd == "flash_limit") {
      flash_limit(w.at(1), uint32_t(number(2)));
    } else if (cmd == "open_repeat") {
      // open_repeat BASE: the base of the session's OPEN
      open_repeat(uint32_t(number(1)));
    } else if (cmd == "short_datagram") {
      short_datagram(int(number(1)));
    } else if (cmd == "long_frame") {
      long_frame(int(number(1)));
    } else if (cmd == "refused") {
      // refused read|write ADDRESS CODE [VALUE]
      refused_transfer(w.at(1), uint32_t(number(2)), w.size() > 4 ? uint32_t(number(4)) : 0, uint32_t(number(3)));
    } else if (cmd == "capability") {
      // VERSION of release 1.1 and CAPABILITY bit 0 as the image is built
      uint32_t version = read(0x0001);
      if (version != 0x00010100) fail("VERSION reads %08x, expected 00010100", version);
      uint32_t capability = read(kGlobalCapability);
      uint32_t expected = kSequenceOption ? 1 : 0;
      if (planted("capability")) expected ^= 1;
      if (capability != expected) fail("CAPABILITY reads %08x, expected %08x", capability, expected);
      note("CAPABILITY %08x", capability);
    } else if (cmd == "seq_limit") {
      std::vector<int> channels;
      for (size_t i = 2; i < w.size(); i++) channels.push_back(int(number(i)));
      if (w.at(1) != "up" && w[1] != "down") throw std::runtime_error("seq_limit takes up or down");
      seq_limit(w[1] == "up", channels);
    } else if (cmd == "expect_sequence") {
      std::vector<int> channels;
      for (size_t i = 2; i < w.size(); i++) channels.push_back(int(number(i)));
      if (w.at(1) != "fires" && w[1] != "silent") throw std::runtime_error("expect_sequence takes fires or silent");
      expect_sequence(w[1] == "fires", channels);
    } else if (cmd == "expect_phases") {
      // Every sample phase of A's end was tested both ways
      int covered = 0;
      std::string list;
      for (int phase = 0; phase < 8; phase++)
        if (phases_tested[0].count(phase) && phases_tested[1].count(phase)) {
          covered++;
          list += format(" %d", phase);
        }
      if (covered < int(number(1)) || planted("phases"))
        fail("A's end tested at %d sample phases of its block (%s ), expected %s", covered, list.c_str(), w[1].c_str());
      note("A's end tested both ways at sample phases%s", list.c_str());
    } else if (cmd == "expect_candidates") {
      // expect_candidates CH MIN MAX: sequence events of the reference in the data blocks since the
      // channel's last count, up to the block entering now
      int c = int(number(1));
      uint64_t upto = checker.chain_index;
      while (int64_t(((checker.model_block - dso::kDecisionLatency - upto) & kBlockMask) << 3) < 0) {
        service_rings();
        wait_clocks(16);
      }
      uint64_t from = checker.candidates_counted[size_t(c)];
      uint64_t count = 0;
      uint64_t span = (upto - from) & kBlockMask;
      for (uint64_t block : checker.sequence_blocks[size_t(c)]) {
        uint64_t after = (block - from) & kBlockMask;
        if (after > 0 && after <= span) count++;
      }
      checker.candidates_counted[size_t(c)] = upto;
      if (planted("candidates") && c == 0) count++;
      if (count < number(2) || count > number(3))
        fail("ch%d: %llu sequence events, expected %s to %s", c, (unsigned long long)count, w[2].c_str(), w[3].c_str());
      note("ch%d: %llu sequence events", c, (unsigned long long)count);
    } else if (cmd == "mark_candidates") {
      // mark_candidates CH...: the next count of each channel starts after the block entering now
      for (size_t i = 1; i < w.size(); i++) checker.candidates_counted[size_t(number(i))] = checker.chain_index;
    } else if (cmd == "expect_counters") {
      // MATCHES and A_MATCHES over the bus, between the counts of the taps before and after the read
      for (size_t i = 1; i < w.size(); i++) {
        int c = int(number(i));
        for (int field : {kFieldMatches, kFieldAMatches}) {
          auto& taps = field == kFieldMatches ? checker.rtl_matches : checker.rtl_a_matches;
          uint64_t before = taps[size_t(c)];
          uint32_t value = read(channel_register(c, field));
          uint64_t after = taps[size_t(c)];
          if (planted("a_matches") && field == kFieldAMatches) value++;
          if (value < uint32_t(before) || value > uint32_t(after))
            fail("ch%d %s reads %u, the taps counted %llu to %llu", c, field == kFieldMatches ? "MATCHES" : "A_MATCHES",
                 value, (unsigned long long)before, (unsigned long long)after);
          note("ch%d %s %u", c, field == kFieldMatches ? "MATCHES" : "A_MATCHES", value);
        }
      }
    } else if (cmd == "mark_events") {
      checker.event_mark = checker.event_log.size();
    } else if (cmd == "expect_entries") {
      expect_entries(w);
    } else if (cmd == "expect_trigger_after_arm") {
      expect_trigger_after_arm(number(1));
    } else if (cmd == "wait_register") {
      // wait_register ADDRESS MASK VALUE LIMIT_US
      wait_register(uint32_t(number(1)), uint32_t(number(2)), uint32_t(number(3)), number(4));
    } else if (cmd == "expect_segments") {
      expect_segments();
    } else if (cmd == "rewrite_fields") {
      // rewrite_fields CH FIRST LAST
      rewrite_fields(int(number(1)), int(number(2)), int(number(3)));
    } else if (cmd == "apply_at_acceptance") {
      apply_at_acceptance(int(number(1)), w.at(2), uint32_t(number(3)), uint32_t(number(4)), uint32_t(number(5)),
                          uint32_t(number(6)), int64_t(number(7)));
    } else if (cmd == "udp_soft_reset") {
      udp_soft_reset(uint32_t(number(1)));
    } else if (cmd == "net_counters") {
      note("NET: RX_FRAMES %u RX_FCS_ERRORS %u RX_DROPPED %u PARSER_DROPPED %u TX_FRAMES %u TX_UNDERRUNS %u",
           read(0x4008), read(0x4009), read(0x400A), read(0x400B), read(0x400C), read(0x400D));
      note("link partner: %llu frames sent, %llu frames and %llu clocks seen on the transmit pins, %llu IPv4 identifications checked",
           (unsigned long long)network.partner.frames_sent, (unsigned long long)network.partner.frames_received,
           (unsigned long long)network.partner.tx_cycle_count, (unsigned long long)network.ip_id_frames);
      if (read(0x400D) != 0) fail("TX_UNDERRUNS is %u", read(0x400D));
      if (network.partner.inverted_fcs_frames) fail("%llu frames ended with an inverted FCS", (unsigned long long)network.partner.inverted_fcs_frames);
    } else {
      throw std::runtime_error("unknown command " + cmd);
    }
  }

  void run() {
    {
      std::unique_lock<std::mutex> lock(handshake.mutex);
      handshake.changed.wait(lock, [] { return handshake.script_turn; });
    }
    for (size_t i = 0; i < lines.size(); i++) {
      try {
        execute(lines[i]);
      } catch (const std::exception& error) {
        fail("%s:%d: %s", path.c_str(), numbers[i], error.what());
        break;
      }
    }
    call(kOpEnd);
  }
};

}  // namespace


// Frame checks of the link partner against frames with planted faults. Each
// fault must be found, and the clean frame must pass.
int net_self_test() {
  net::Address image{0x024B44534F00ull, 0xC0A8010Au, 50000}, host{0x020000000001ull, 0xC0A80101u, 40000};
  net::Bytes reply = net::command(0x82, 7, 9, {0, 0, 0, 42});
  reply[14] = 0;
  struct Plant {
    const char* name;
    int preamble, gap;
    bool bad_fcs;
    int byte_flip;       // frame byte XORed with 0x01 after the FCS is computed, or -1
    bool udp_checksum;
    int truncate;        // frame cut to this length before the FCS, or -1
  };
  const Plant plants[] = {
      {"clean frame", 7, 12, false, -1, false, -1},
      {"wrong FCS", 7, 12, true, -1, false, -1},
      {"six preamble bytes", 6, 12, false, -1, false, -1},
      {"gap of 11 bytes", 7, 11, false, -1, false, -1},
      {"wrong IPv4 header checksum", 7, 12, false, 14 + 10, false, -1},
      {"UDP checksum not zero", 7, 12, false, -1, true, -1},
      {"frame of 59 bytes", 7, 12, false, -1, false, 59},
  };
  int wrong = 0;
  for (const Plant& plant : plants) {
    net::Bytes frame = net::udp_frame(image, host, reply, 1, plant.udp_checksum);
    if (plant.truncate > 0) frame.resize(size_t(plant.truncate));
    if (plant.byte_flip >= 0) {
      frame[size_t(plant.byte_flip)] ^= 0x01;
      // The FCS covers the flipped byte, so only the header check can find it
    }
    net::Partner wire, sink;
    for (int k = 0; k < 2; k++) {
      net::Outgoing o;
      o.frame = frame;
      o.bad_fcs = plant.bad_fcs;
      o.preamble = plant.preamble;
      o.gap = k == 0 ? 12 : plant.gap;
      wire.queue.push_back(o);
    }
    for (int cycle = 0; cycle < 4000; cycle++) {
      int data, dv, er;
      wire.rx_cycle(&data, &dv, &er);
      sink.tx_cycle(data, dv, er);
    }
    bool found = !sink.faults.empty();
    for (auto& r : sink.received) {
      if (!r.fcs_ok) found = true;
      else if (net::parse(r.frame).kind != net::Parsed::kReply) found = true;
    }
    bool clean = std::string(plant.name) == "clean frame";
    bool right = clean ? !found && sink.received.size() == 2 : found;
    std::printf("%s %s: %s\n", right ? "ok  " : "MISS", plant.name,
                found ? "fault found" : "no fault found");
    if (!right) wrong++;
  }
  std::printf("%s net self-test: %d of %zu plants handled wrongly\n", wrong ? "FAIL" : "PASS", wrong,
              sizeof plants / sizeof plants[0]);
  return wrong ? 1 : 0;
}

int main(int argc, char** argv) {
  std::string case_path;
  uint64_t limit_us = 2000;
  int power_seed = -1;
  bool verbose = false;
  std::string dump_prefix;
  std::string coverage_path;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--case" && i + 1 < argc) case_path = argv[++i];
    else if (arg == "--limit-us" && i + 1 < argc) limit_us = std::stoull(argv[++i]);
    else if (arg == "--seed" && i + 1 < argc) power_seed = std::stoi(argv[++i]);
    else if (arg == "--verbose") verbose = true;
    else if (arg == "--dump" && i + 1 < argc) dump_prefix = argv[++i];
    else if (arg == "--coverage" && i + 1 < argc) coverage_path = argv[++i];
    else if (arg == "--net-self-test") return net_self_test();
    else if (arg == "--plant" && i + 1 < argc) plant = argv[++i];
  }
  if (case_path.empty()) {
    std::fprintf(stderr, "usage: tb --case FILE [--seed N] [--limit-us N]\n");
    return 2;
  }

  Script script;
  script.path = case_path;
  script.verbose = verbose;
  {
    std::ifstream file(case_path);
    if (!file) {
      std::printf("FAIL cannot read %s\n", case_path.c_str());
      return 1;
    }
    std::string text;
    int number = 0;
    while (std::getline(file, text)) {
      number++;
      auto hash = text.find('#');
      if (hash != std::string::npos) text.erase(hash);
      std::istringstream stream(text);
      std::vector<std::string> words;
      std::string word;
      while (stream >> word) words.push_back(word);
      if (words.empty()) continue;
      if (words[0] == "power_up" && power_seed >= 0) words[1] = std::to_string(power_seed);
      if (words[0] == "limit_us" && words.size() > 1) {
        // A case that needs more simulated time than the default says so
        limit_us = std::max<uint64_t>(limit_us, std::stoull(words[1]));
        continue;
      }
      script.lines.push_back(words);
      script.numbers.push_back(number);
    }
  }

  if (!dump_prefix.empty()) {
    checker.dump_blocks = std::fopen((dump_prefix + ".blocks").c_str(), "wb");
    checker.dump_events = std::fopen((dump_prefix + ".events").c_str(), "w");
    if (!checker.dump_blocks || !checker.dump_events) {
      std::printf("FAIL cannot write %s.blocks and .events\n", dump_prefix.c_str());
      return 1;
    }
  }

  auto wall_start = std::chrono::steady_clock::now();
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto top = std::make_unique<Vtb_top>(context.get());
  std::thread script_thread([&] { script.run(); });

  bool timed_out = false;
  while (!context->gotFinish()) {
    top->eval();
    if (!top->eventsPending()) break;
    uint64_t next = top->nextTimeSlot();
    if (next > limit_us * 1000000ull) {
      timed_out = true;
      break;
    }
    context->time(next);
  }
  top->final();
#if VM_COVERAGE
  if (!coverage_path.empty()) context->coveragep()->write(coverage_path.c_str());
#else
  if (!coverage_path.empty()) fail("--coverage given to a bench built without coverage");
#endif
  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();

  if (timed_out) {
    fail("time-out at %llu us of simulated time", (unsigned long long)limit_us);
    script_thread.detach();
  } else if (!context->gotFinish()) {
    fail("simulation stopped without finishing the case");
    script_thread.detach();
  } else {
    script_thread.join();
  }

  for (int c = 0; c < kChannels; c++) checker.compare_valid_changes(c, checker.chain_index);

  // Everything the reference has not compared yet
  while (!checker.pending.empty()) {
    checker.step_model(checker.pending.front());
    checker.pending.pop_front();
  }
  checker.close_dump();
  if (!dump_prefix.empty() && !checker.tables.empty()) {
    FILE* file = std::fopen((dump_prefix + ".tables").c_str(), "w");
    if (file) {
      for (const auto& t : checker.tables)
        std::fprintf(file, "%d %d %d %d %d\n", t.channel, t.bank, t.polarity, t.raw, t.value);
      std::fclose(file);
    }
  }
  uint64_t compared = 0;
  for (Stream* s : checker.all_streams()) {
    compared += s->compared;
    if (!s->rtl.empty() || !s->model.empty()) {
      // Blocks still in the chain at the end are not decided on both sides
      s->rtl.clear();
      s->model.clear();
    }
  }

  std::printf("summary: %.1f us simulated in %.1f s, %llu trigger clocks, %llu records compared, %zu triggers\n",
              sim_time_ps * 1e-6, wall, (unsigned long long)checker.clocks, (unsigned long long)compared,
              checker.accepted.size());
  std::printf("summary: decisions and A matches checked at block + 30, by mode 0 to 7:");
  for (uint64_t count : checker.lag_checked) std::printf(" %llu", (unsigned long long)count);
  std::printf("; releases checked at index + 256:");
  for (uint64_t count : checker.release_checked) std::printf(" %llu", (unsigned long long)count);
  std::printf("\n");
  if (checker.unchecked_records)
    std::printf("summary: %d records not checked through the drain's ring reads, because the next freeze came first\n",
                checker.unchecked_records);
  for (int c = 0; c < kChannels; c++)
    std::printf("summary: ch%d %llu valid and %llu invalid blocks, edges %llu, bits %llu, symbols %llu\n", c,
                (unsigned long long)checker.valid_blocks[c], (unsigned long long)checker.invalid_blocks[c],
                (unsigned long long)checker.edges[c].compared, (unsigned long long)checker.bits[c].compared,
                (unsigned long long)checker.symbols[c].compared);
  if (failures.count == 0) {
    std::printf("PASS %s\n", case_path.c_str());
    return 0;
  }
  std::printf("first differences:");
  for (auto& line : failures.first_lines) std::printf(" {%s}", line.c_str());
  std::printf("\nFAIL %s: %d failures\n", case_path.c_str(), failures.count);
  return 1;
}
