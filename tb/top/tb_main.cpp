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
#include <vector>

#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "dso_model.h"
#include "link.h"
#include "verilated.h"

namespace {

constexpr int kChannels = 4;
constexpr uint64_t kBlockMask = (uint64_t(1) << 61) - 1;
constexpr int kRingWords = 8192;
constexpr int kModelLag = 96;        // trigger clocks between the RTL and the reference
constexpr int kResetMargin = 40;     // blocks before a trigger reset that are still compared
constexpr int kMaxReports = 8;       // difference lines printed per stream

// Commands of the SystemVerilog command loop (tb_top.sv)
enum Op {
  kOpEnd = 0, kOpWrite = 1, kOpRead = 2, kOpWaitNs = 3, kOpWaitTrig = 4, kOpPowerUp = 5,
  kOpStopAdc = 6, kOpStopRef = 7, kOpWaitReset = 8, kOpSetIndex = 9, kOpRingRead = 10,
  kOpPowerOff = 11, kOpSyncSkew = 12
};

// Register map
constexpr uint32_t kGlobalSoftReset = 0x0004;
constexpr uint32_t kTrigControl = 0x0100;
constexpr uint32_t kTrigPre = 0x0102;
constexpr uint32_t kTrigLength = 0x0103;
constexpr uint32_t kTrigSources = 0x0104;
constexpr uint32_t kEventStatus = 0x0110;
constexpr uint32_t kEventHead = 0x0111;
constexpr uint32_t kEventPop = 0x0115;
constexpr uint32_t kSdramId = 0x3000;
constexpr uint32_t kNetStatus = 0x4001;
uint32_t channel_register(int channel, int field) { return 0x1000 + 0x400 * channel + field; }
uint32_t adc_register(int channel, int offset) { return 0x2000 + 0x100 * channel + offset; }

// Failures

struct Failures {
  int count = 0;
  std::vector<std::string> first_lines;
};
Failures failures;
uint64_t sim_time_ps = 0;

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

  // What entered the chains, for the ring check
  std::array<std::map<uint64_t, std::array<uint8_t, 9>>, kChannels> entered;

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
  std::array<std::string, kChannels> last_decision;
  uint64_t decisions_from = 0;   // sample index from which same_index looks at decisions
  std::array<int, kChannels> retrain_entries{};
  int drop_entries = 0;
  std::array<std::vector<std::pair<uint64_t, bool>>, kChannels> valid_seen, valid_listed;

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

  void new_model() {
    model = std::make_unique<dso::System>();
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
      counted[c] = now;
      for (const auto& e : model->edges(c))
        edges[c].add_model({e.block, format("slot %d pos %d %s raw %d corr %d time %08x", e.slot, e.pos,
                                                  e.rising ? "rise" : "fall", e.raw, e.corr, e.time)});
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
        qualified[c].add_model({q.block, format("mode %d index %016llx frac %02x held %d", int(q.mode),
                                                      (unsigned long long)q.index, q.frac, q.held ? 1 : 0)});
      }
      for (auto& [block, count] : per_block) matches[c].add_model({block, format("%d", count)});
    }
    for (const auto& t : model->triggers())
      triggers.add_model({t.release_block, format("source %d mode %d index %016llx frac %02x", t.source,
                                                        int(t.mode), (unsigned long long)t.index, t.frac)});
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
    counted.fill(dso::ChannelCounters{});
    close_dump();
    model_started = false;
    ring_due.clear();
    armed = false;
    trigger_resets++;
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
  checker.symbols[channel].add_rtl(
      {checker.full_block(uint32_t(blk)), format("code %03x k %d data %02x code_err %d disp_err %d start %08x stop %08x",
                                                 code, k, data, code_err, disp_err, uint32_t(start), uint32_t(stop))});
}

// Decisions wait one clock for the combiner's registered held flags
struct Decided {
  uint64_t block;
  int slot, mode, frac;
  uint64_t index;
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
                                                              (mask >> d.slot) & 1)});
  decided_last[channel].clear();
}

void tb_decision(int channel, int blk, int mode, long long index, int frac, int slot) {
  if (checker.last_decision[channel].empty() && int64_t(uint64_t(index) - checker.decisions_from) >= 0)
    checker.last_decision[channel] = format("index %llu frac %d", (unsigned long long)index, frac);
  decided_last[channel].push_back({checker.full_block(uint32_t(blk)), slot, mode, frac, uint64_t(index)});
}

void tb_match(int channel, int blk, int count) {
  if (count) checker.matches[channel].add_rtl({checker.full_block(uint32_t(blk)), format("%d", count)});
}

void tb_accept(int source_channel, int mode, long long index, int frac) {
  uint64_t release = (checker.chain_index - 1) & kBlockMask;
  checker.triggers.add_rtl({release, format("source %d mode %d index %016llx frac %02x", source_channel, mode,
                                                  (unsigned long long)index, frac)});
  Accepted a{release, source_channel, mode, uint64_t(index), frac, checker.armed_pre, checker.armed_length};
  checker.accepted.push_back(a);
  checker.ring_due.push_back(a);
  checker.armed = false;
  note("trigger accepted: source %d mode %d index %llu frac %d, release block %llu", source_channel, mode,
       (unsigned long long)index, frac, (unsigned long long)release);
}

void tb_event(long long index, int channel, int kind, int field, int value) {
  Checker::ListEntry e{uint64_t(index), channel, kind, field, uint32_t(value)};
  checker.written.push_back(e);
  switch (kind) {
    case 1:  // SET
      if (channel == 4 && field == 0x40) checker.current_pre = uint32_t(value);
      if (channel == 4 && field == 0x41) checker.current_length = uint32_t(value);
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
      break;
    case 8:
      checker.drop_entries++;
      fail("event list lost %d entries", value);
      break;
    default:
      break;
  }
}

void tb_clock_end(long long chain_index, int frozen, int rst_trig, long long time_ps) {
  Checker& c = checker;
  uint64_t index = uint64_t(chain_index) & kBlockMask;
  sim_time_ps = uint64_t(time_ps);
  c.frozen = frozen;

  if (rst_trig) {
    if (!c.in_reset && c.clocks > 0) {
      uint64_t last = c.pending.empty() ? 0 : c.pending.back().index;
      note("trigger domain in reset after block %llu", (unsigned long long)last);
      c.restart(last);
    }
    c.in_reset = true;
    c.was_valid.fill(false);
    return;
  }
  if (c.in_reset) c.pending.clear();
  c.in_reset = false;
  c.chain_index = index;
  c.clocks++;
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
    if (c.entered[ch].size() > 40000) c.entered[ch].erase(c.entered[ch].begin());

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
  while (c.pending.size() > size_t(kModelLag)) {
    c.step_model(c.pending.front());
    c.pending.pop_front();
  }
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
    while (!checker.ring_due.empty() && checker.frozen == 0xF) {
      Accepted a = checker.ring_due.front();
      checker.ring_due.pop_front();
      check_record(a);
    }
  }

  void check_record(const Accepted& a) {
    uint64_t start = a.index - a.pre;
    uint64_t last = start + a.length - 1;
    uint64_t first_word = start >> 3;
    uint64_t words = (last >> 3) - first_word + 1;
    if (words > uint64_t(kRingWords)) words = kRingWords;
    for (int c = 0; c < kChannels; c++) {
      ring_read.words[c].assign(kRingWords, 0);
      ring_read.seen[c].assign(kRingWords, false);
      ring_read.valid[c].assign(kRingWords, 0);
    }
    ring_read.active = true;
    call(kOpRingRead, int(first_word % kRingWords), int(words));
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
      for (uint64_t index = start; index <= last; index++) {
        uint64_t block = index >> 3;
        int address = int(block % kRingWords);
        if (!ring_read.seen[c][address]) {
          missing++;
          continue;
        }
        uint8_t got = uint8_t(ring_read.words[c][address] >> (8 * (index & 7)));
        auto found = checker.entered[c].find(block);
        if (found == checker.entered[c].end()) {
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
          bool expected = checker.entered[c].count(block) != 0;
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
          write(kTrigControl, 1);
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
  // reset. The network slave runs in the control domain and follows only the
  // system reset, so during an Ethernet reset it answers and shows the reset in
  // its status (bit 2). A transfer in the first clock after a reset ends is
  // answered normally.
  void reset_domain(const std::string& name) {
    int domain = name == "sys" ? 0 : name == "trig" ? 1 : 2;
    uint32_t probe = domain == 0 ? kSdramId : domain == 1 ? kTrigPre : kNetStatus;
    uint32_t before = read(probe);
    write(kGlobalSoftReset, 1u << domain);
    call(kOpWaitReset, domain, 1);
    Result during = call(kOpRead, int(probe));
    if (domain != 2 && !during.err)
      fail("%s reset: read of %04x during the reset was accepted (%08x)", name.c_str(), probe, during.data);
    if (domain == 2 && (during.err || !(during.data & 4)))
      fail("%s reset: status read during the reset gave %s %08x, expected ok with bit 2", name.c_str(),
           during.err ? "err" : "ok", during.data);
    wait_ns(2000);
    write(kGlobalSoftReset, 0);
    call(kOpWaitReset, domain, 0);

    // Presented in the control clock right after the one that saw the reset end
    Result first = call(kOpRead, int(probe), 1);
    uint32_t mask = domain == 2 ? ~4u : ~0u;
    if (first.err || (first.data & mask) != (before & mask))
      fail("%s reset: read of %04x in the first clock after the reset gave %s %08x, expected ok %08x", name.c_str(),
           probe, first.err ? "err" : "ok", first.data, before);
    wait_ns(1000);
    Result after = call(kOpRead, int(probe));
    if (after.err || after.data != before)
      fail("%s reset: read of %04x 1 us after the reset gave %s %08x, expected ok %08x", name.c_str(), probe,
           after.err ? "err" : "ok", after.data, before);
    note("%s reset alone: during %s %08x, first clock after %s %08x, 1 us after %s %08x", name.c_str(),
         during.err ? "err" : "ok", during.data, first.err ? "err" : "ok", first.data, after.err ? "err" : "ok",
         after.data);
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

  void execute(const std::vector<std::string>& w) {
    const std::string& cmd = w[0];
    auto number = [&](size_t i) -> uint64_t {
      if (i >= w.size()) throw std::runtime_error("missing argument");
      return std::stoull(w[i], nullptr, 0);
    };
    if (cmd == "power_up") {
      call(kOpPowerUp, int(number(1)));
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
      // blocks count from the trigger block that carries it
      source.traffic_base = source.newest + 64;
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
    } else if (cmd == "latency_equal") {
      check_latency();
    } else if (cmd == "run") {
      run_to(number(1));
    } else if (cmd == "run_more") {
      run_to(uint64_t(std::max<int64_t>(traffic_now(), 0)) + number(1));
    } else if (cmd == "set") {
      set_field(int(number(1)), w[2], uint32_t(std::stoll(w[3], nullptr, 0)));
    } else if (cmd == "apply") {
      write(channel_register(int(number(1)), 0x40), 1);
    } else if (cmd == "sys") {
      set_field(kChannels, w[1], uint32_t(number(2)));
    } else if (cmd == "arm") {
      write(kTrigControl, 1);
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
      uint32_t value = read(uint32_t(number(1)));
      if (w.size() > 2 && value != uint32_t(number(2)))
        fail("read of %s gave %08x, expected %s", w[1].c_str(), value, w[2].c_str());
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

int main(int argc, char** argv) {
  std::string case_path;
  uint64_t limit_us = 2000;
  int power_seed = -1;
  bool verbose = false;
  std::string dump_prefix;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--case" && i + 1 < argc) case_path = argv[++i];
    else if (arg == "--limit-us" && i + 1 < argc) limit_us = std::stoull(argv[++i]);
    else if (arg == "--seed" && i + 1 < argc) power_seed = std::stoi(argv[++i]);
    else if (arg == "--verbose") verbose = true;
    else if (arg == "--dump" && i + 1 < argc) dump_prefix = argv[++i];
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
