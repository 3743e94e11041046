// Unit tests of sequence mode on hand-built symbol streams
#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <string>
#include <vector>

#include "code8b10b.h"
#include "dso_model.h"

using dso::Field;
using dso::Mode;

namespace {

int failures = 0;
int checks = 0;

struct Case {
  std::string name;
  std::vector<std::string> errors;
  std::string detail;

  explicit Case(const std::string& title) : name(title) {}

  void expect(bool condition, const char* format, ...) __attribute__((format(printf, 3, 4))) {
    checks++;
    if (condition) return;
    char text[300];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    errors.push_back(text);
  }

  void equal(long long got, long long want, const char* what) {
    expect(got == want, "%s is %lld, expected %lld", what, got, want);
  }

  ~Case() {
    if (errors.empty()) {
      std::printf("PASS %s%s%s\n", name.c_str(), detail.empty() ? "" : ": ", detail.c_str());
      return;
    }
    failures++;
    std::printf("FAIL %s: %zu mismatches\n", name.c_str(), errors.size());
    for (size_t i = 0; i < errors.size() && i < 12; i++) std::printf("    %s\n", errors[i].c_str());
  }
};

// Symbols that never occur in the K28.5 D16.2 idle
constexpr uint16_t kComma = 0x1BC;  // K28.5
constexpr uint16_t kIdle = 0x050;   // D16.2
constexpr uint16_t kX = 0x0B5;      // D21.5
constexpr uint16_t kY = 0x04A;      // D10.2
constexpr uint16_t kW = 0x003;      // D3.0
constexpr uint16_t kZ = 0x0E7;      // D7.7

// A link on channel 0: the line is low up to sample 20, then sends the symbols from RD-
// with a bit period of `per_bit` samples and ideal edges (codes 28 and 228, raw 128)
struct Stream {
  std::vector<uint16_t> symbols;
  std::vector<size_t> slips;  // one extra bit before these symbols

  Stream() { idle(8); }

  size_t add(uint16_t value) {
    symbols.push_back(value);
    return symbols.size() - 1;
  }
  void idle(int pairs) {
    for (int i = 0; i < pairs; i++) {
      add(kComma);
      add(kIdle);
    }
  }

  std::vector<uint8_t> samples(int per_bit) const {
    std::vector<int> bits;
    bool rd = false;
    for (size_t n = 0; n < symbols.size(); n++) {
      if (std::find(slips.begin(), slips.end(), n) != slips.end()) bits.push_back(bits.back());
      linkgen::Encoded encoded = linkgen::encode(symbols[n], rd);
      rd = encoded.rd_after;
      for (int bit = 9; bit >= 0; bit--) bits.push_back((encoded.code >> bit) & 1);
    }
    std::vector<uint8_t> line(20, 28);
    for (int bit : bits) line.insert(line.end(), size_t(per_bit), bit ? 228 : 28);
    return line;
  }
};

struct Apply {
  uint64_t block;
  Field field;
  uint32_t value;
};

struct Setup {
  bool option = true;
  uint32_t mode = 7;
  std::vector<uint16_t> a{kX};
  std::vector<uint16_t> b{kY};
  bool count_limit = false;
  uint32_t limit = 1024;
  uint32_t holdoff = 0;
  int per_bit = 4;
  bool falling_late = false;  // falling edges 1/256 sample late through the correction table
  std::vector<Apply> applies;
  std::vector<uint64_t> invalid;
  uint64_t stop_after = 0;    // blocks to run, 0 for the whole stream
};

struct Result {
  std::vector<dso::SymbolRecord> symbols;
  std::vector<dso::QualifiedRecord> qualified;
  std::vector<dso::TriggerRecord> triggers;
  dso::ChannelCounters counters;
  long offset = -1;  // stream index of the first decoded symbol

  const dso::SymbolRecord* at(size_t index) const {
    long n = long(index) - offset;
    return offset >= 0 && n >= 0 && n < long(symbols.size()) ? &symbols[size_t(n)] : nullptr;
  }
  std::vector<dso::QualifiedRecord> sequence() const {
    std::vector<dso::QualifiedRecord> list;
    for (const auto& event : qualified)
      if (event.mode == Mode::Sequence) list.push_back(event);
    return list;
  }
};

// The channel-0 settings go in at block 0, which the filter writes make invalid
Result run(const Stream& stream, const Setup& setup) {
  dso::System system(setup.option);
  auto set = [&](uint64_t block, Field field, uint32_t value, uint8_t channel = 0) {
    system.post(dso::Event{block * 8, channel, dso::Kind::Set, uint8_t(field), value});
  };
  auto entry = [](Field first, int n) { return Field(int(first) + n); };

  set(0, Field::Offset, 0);
  set(0, Field::Gain, 0x4000);
  set(0, Field::Tap0, 0x4000);
  set(0, Field::Tap1, 0);
  set(0, Field::Threshold, 2048);
  set(0, Field::Hysteresis, 0);
  set(0, Field::Period, uint32_t(setup.per_bit) << 20);
  set(0, Field::Kp, 15);
  set(0, Field::Ki, 31);
  set(0, Field::LockCount, 2);
  set(0, Field::Holdoff, setup.holdoff);
  for (size_t n = 0; n < setup.a.size(); n++) set(0, entry(Field::PatValue, int(n)), setup.a[n]);
  for (size_t n = 0; n < setup.b.size(); n++) set(0, entry(Field::PatValue, 8 + int(n)), setup.b[n]);
  set(0, Field::PatLength, uint32_t(setup.a.size()));
  set(0, Field::SeqALength, uint32_t(setup.a.size()));
  set(0, Field::SeqBLength, uint32_t(setup.b.size()));
  set(0, Field::SeqLimitKind, setup.count_limit);
  set(0, Field::SeqLimit, setup.limit);
  set(0, Field::Mode, setup.mode);
  set(0, Field::Pre, 16, dso::kSystem);
  set(0, Field::Sources, 1, dso::kSystem);
  system.post(dso::Event{0, dso::kSystem, dso::Kind::Arm, 0, 0});
  for (const Apply& apply : setup.applies) set(apply.block, apply.field, apply.value);
  if (setup.falling_late) system.write_table(0, 0, 0, 128, 127);

  Stream padded = stream;
  padded.idle(4);
  std::vector<uint8_t> line = padded.samples(setup.per_bit);
  uint64_t blocks = setup.stop_after ? setup.stop_after : line.size() / 8 + 45;

  Result result;
  for (uint64_t block = 0; block < blocks; block++) {
    uint8_t samples[dso::kChannels][8];
    bool valid[dso::kChannels] = {true, true, true, true};
    for (int channel = 0; channel < dso::kChannels; channel++)
      for (int i = 0; i < 8; i++) {
        size_t n = std::min(line.size() - 1, size_t(block * 8 + i));
        samples[channel][i] = channel == 0 ? line[n] : 128;
      }
    valid[0] = std::find(setup.invalid.begin(), setup.invalid.end(), block) == setup.invalid.end();
    system.step(block, samples, valid);
    const auto& symbols = system.symbols(0);
    result.symbols.insert(result.symbols.end(), symbols.begin(), symbols.end());
    const auto& qualified = system.qualified(0);
    result.qualified.insert(result.qualified.end(), qualified.begin(), qualified.end());
    const auto& triggers = system.triggers();
    result.triggers.insert(result.triggers.end(), triggers.begin(), triggers.end());
    system.clear_outputs();
  }
  result.counters = system.counters(0);

  // The decoded symbols are the stream from some symbol of the idle on, up to the first slip
  size_t end = padded.slips.empty() ? padded.symbols.size() : *std::min_element(padded.slips.begin(), padded.slips.end());
  for (long offset = 0; offset < 16 && result.offset < 0; offset++) {
    bool same = !result.symbols.empty();
    for (size_t n = 0; same && n < result.symbols.size() && size_t(offset) + n < end; n++)
      same = (uint16_t(result.symbols[n].k) << 8 | result.symbols[n].data) == padded.symbols[size_t(offset) + n] &&
             !result.symbols[n].code_err;
    if (same) result.offset = offset;
  }
  return result;
}

uint32_t end_time(const dso::QualifiedRecord& event) { return uint32_t(event.index << 8 | event.frac); }

// Exactly one sequence event, for the B that ends at stream symbol `b` after the A at `a`
void expect_one(Case& test, const Result& result, size_t a, size_t b) {
  std::vector<dso::QualifiedRecord> events = result.sequence();
  const dso::SymbolRecord* symbol_a = result.at(a);
  const dso::SymbolRecord* symbol_b = result.at(b);
  test.expect(symbol_a && symbol_b, "symbols %zu and %zu were not decoded", a, b);
  test.equal(long(events.size()), 1, "sequence events");
  if (events.empty() || !symbol_a || !symbol_b) return;
  const dso::QualifiedRecord& event = events[0];
  uint32_t distance = (symbol_b->stop >> 8) - (symbol_a->stop >> 8);
  test.expect(end_time(event) == symbol_b->stop && event.block == symbol_b->block && event.distance == distance,
              "event at %08x block %llu distance %u, expected B's end %08x block %llu distance %u", end_time(event),
              (unsigned long long)event.block, event.distance, symbol_b->stop, (unsigned long long)symbol_b->block,
              distance);
}

void expect_none(Case& test, const Result& result) {
  std::vector<dso::QualifiedRecord> events = result.sequence();
  test.equal(long(events.size()), 0, "sequence events");
  test.expect(result.offset >= 0, "decoded symbols do not follow the stream");
}

// Time from the end of stream symbol a to that of b, in 1/256 sample
long long span(const Result& result, size_t a, size_t b) {
  const dso::SymbolRecord* symbol_a = result.at(a);
  const dso::SymbolRecord* symbol_b = result.at(b);
  if (!symbol_a || !symbol_b) return -1;
  return int32_t(symbol_b->stop - symbol_a->stop);
}

void test_basic() {
  Case test("B five symbols after A, held and accepted with its distance");
  Stream stream;
  size_t a = stream.add(kX);
  stream.idle(2);
  size_t b = stream.add(kY);
  Setup setup;
  Result result = run(stream, setup);
  expect_one(test, result, a, b);
  test.equal(span(result, a, b), 200 * 256, "A to B time");
  test.equal((long long)result.counters.a_matches, 1, "A matches");
  test.equal((long long)result.counters.matches, 1, "matches");
  test.equal(long(result.triggers.size()), 1, "triggers");
  std::vector<dso::QualifiedRecord> events = result.sequence();
  if (!result.triggers.empty() && !events.empty()) {
    const dso::TriggerRecord& trigger = result.triggers[0];
    test.expect(events[0].held && trigger.mode == Mode::Sequence && trigger.index == events[0].index &&
                    trigger.frac == events[0].frac && trigger.distance == 200 && trigger.source == 0,
                "trigger mode %d index %llu distance %u, expected 7 %llu 200", int(trigger.mode),
                (unsigned long long)trigger.index, trigger.distance, (unsigned long long)events[0].index);
  }
}

void test_time_limit() {
  Stream stream;
  size_t a = stream.add(kX);
  stream.idle(2);
  size_t b = stream.add(kY);
  {
    Case test("time limit: B exactly Wt samples after A fires");
    Setup setup;
    setup.limit = 200;
    expect_one(test, run(stream, setup), a, b);
  }
  {
    Case test("time limit: B one sample beyond Wt does not fire");
    Setup setup;
    setup.limit = 199;
    Result result = run(stream, setup);
    expect_none(test, result);
    test.equal((long long)result.counters.a_matches, 1, "A matches");
  }

  // With falling edges 1/256 sample late, the end of D3.0 here comes from a rising edge
  // and that of D21.5 from a falling one, so D21.5 ends 1/256 sample later than on the
  // ideal line
  Stream late;
  size_t late_a = late.add(kW);
  late.idle(2);
  size_t late_b = late.add(kX);
  {
    Case test("time limit: B 1/256 sample beyond Wt does not fire");
    Setup setup;
    setup.a = {kW};
    setup.b = {kX};
    setup.falling_late = true;
    setup.limit = 200;
    Result result = run(late, setup);
    test.equal(span(result, late_a, late_b), 200 * 256 + 1, "A to B time");
    expect_none(test, result);
  }
  {
    Case test("time limit: the same B fires with Wt + 1");
    Setup setup;
    setup.a = {kW};
    setup.b = {kX};
    setup.falling_late = true;
    setup.limit = 201;
    expect_one(test, run(late, setup), late_a, late_b);
  }

  // The other way round, B ends 1/256 sample short of a whole distance, which the
  // distance rounds by trigger indices
  Stream early;
  size_t early_a = early.add(kX);
  early.idle(2);
  size_t early_b = early.add(kW);
  {
    Case test("distance is floor(tB / 256) - floor(tA / 256)");
    Setup setup;
    setup.b = {kW};
    setup.falling_late = true;
    setup.limit = 200;
    Result result = run(early, setup);
    test.equal(span(result, early_a, early_b), 200 * 256 - 1, "A to B time");
    expect_one(test, result, early_a, early_b);
    std::vector<dso::QualifiedRecord> events = result.sequence();
    if (!events.empty()) test.equal(events[0].distance, 200, "distance");
  }
}

void test_count_limit() {
  Stream stream;
  size_t a = stream.add(kX);
  stream.idle(2);
  size_t b = stream.add(kY);
  {
    Case test("count limit: B at k = Nc fires");
    Setup setup;
    setup.count_limit = true;
    setup.limit = 5;
    expect_one(test, run(stream, setup), a, b);
  }
  {
    Case test("count limit: B at k = Nc + 1 does not fire");
    Setup setup;
    setup.count_limit = true;
    setup.limit = 4;
    expect_none(test, run(stream, setup));
  }
  {
    Case test("count limit below PB gives no candidate");
    Setup setup;
    setup.b = {kIdle, kY};
    setup.count_limit = true;
    setup.limit = 1;
    Stream direct;
    direct.add(kX);
    direct.add(kIdle);
    direct.add(kY);
    Result result = run(direct, setup);
    expect_none(test, result);
    setup.limit = 2;
    Result control = run(direct, setup);
    test.equal(long(control.sequence().size()), 1, "sequence events with Nc = PB");
  }
}

// Nc is min(limit, 65535): with the widest limit, k = 65535 fires and k = 65536 does not.
// A bit period of 3 samples keeps the runs short.
void test_count_saturation() {
  for (int extra = 0; extra < 2; extra++) {
    Case test(extra ? "count limit 2^28 - 1: B at k = 65536 does not fire" : "count limit 2^28 - 1: B at k = 65535 fires");
    Stream stream;
    size_t a = stream.add(kX);
    stream.idle(32767);
    if (extra) stream.add(kComma);
    size_t b = stream.add(kY);
    Setup setup;
    setup.per_bit = 3;
    setup.count_limit = true;
    setup.limit = 0xFFFFFFF;
    Result result = run(stream, setup);
    test.equal((long long)(b - a), 65535 + extra, "k of B");
    if (extra)
      expect_none(test, result);
    else
      expect_one(test, result, a, b);
  }
}

void test_order() {
  {
    Case test("B before A does not fire");
    Stream stream;
    stream.add(kY);
    stream.idle(2);
    stream.add(kX);
    stream.idle(2);
    Result result = run(stream, Setup());
    expect_none(test, result);
    test.equal((long long)result.counters.a_matches, 1, "A matches");
  }
  {
    Case test("a repeated A restarts the open window");
    // B is 400 samples after the first A and 200 after the second
    Stream stream;
    stream.add(kX);
    stream.idle(2);
    size_t a = stream.add(kX);
    stream.idle(2);
    size_t b = stream.add(kY);
    Setup setup;
    setup.limit = 300;
    Result result = run(stream, setup);
    expect_one(test, result, a, b);
    test.equal((long long)result.counters.a_matches, 2, "A matches");
  }
  {
    Case test("a symbol that completes both fires B for the earlier A and opens a window");
    // A = D21.5, B = D10.2 D21.5: every D21.5 after the first ends a B three symbols after an A
    Stream stream;
    size_t first = stream.add(kX);
    stream.add(kIdle);
    stream.add(kY);
    size_t second = stream.add(kX);
    stream.add(kIdle);
    stream.add(kY);
    size_t third = stream.add(kX);
    Setup setup;
    setup.b = {kY, kX};
    Result result = run(stream, setup);
    std::vector<dso::QualifiedRecord> events = result.sequence();
    test.equal(long(events.size()), 2, "sequence events");
    test.equal((long long)result.counters.a_matches, 3, "A matches");
    if (events.size() == 2 && result.at(first) && result.at(third)) {
      test.expect(end_time(events[0]) == result.at(second)->stop && end_time(events[1]) == result.at(third)->stop &&
                      events[0].distance == 120 && events[1].distance == 120,
                  "events at %08x and %08x distance %u and %u, expected %08x and %08x distance 120",
                  end_time(events[0]), end_time(events[1]), events[0].distance, events[1].distance,
                  result.at(second)->stop, result.at(third)->stop);
    }
  }
  {
    Case test("A = B = D21.5 fires on every later D21.5");
    Stream stream;
    stream.add(kX);
    stream.add(kIdle);
    stream.add(kX);
    stream.add(kIdle);
    stream.add(kX);
    Setup setup;
    setup.b = {kX};
    Result result = run(stream, setup);
    test.equal(long(result.sequence().size()), 2, "sequence events");
    test.equal((long long)result.counters.a_matches, 3, "A matches");
  }
}

void test_pb_gate() {
  {
    Case test("PB gate: A = K28.5 with B = K28.5 D16.2 on idle raises no candidate");
    Stream stream;
    stream.idle(10);
    Setup setup;
    setup.a = {kComma};
    setup.b = {kComma, kIdle};
    Result result = run(stream, setup);
    expect_none(test, result);
    test.expect(result.counters.a_matches >= 10, "%llu A matches, expected at least 10",
                (unsigned long long)result.counters.a_matches);
  }
  {
    Case test("PB gate: a B whose first symbol directly follows A fires");
    Stream stream;
    size_t a = stream.add(kX);
    stream.add(kComma);
    size_t b = stream.add(kIdle);
    Setup setup;
    setup.b = {kComma, kIdle};
    expect_one(test, run(stream, setup), a, b);
  }
  {
    Case test("PB gate: A = B = K28.5 K28.5 on three commas raises no candidate");
    Stream stream;
    stream.add(kComma);
    stream.add(kComma);
    stream.add(kComma);
    stream.add(kIdle);
    Setup setup;
    setup.a = {kComma, kComma};
    setup.b = {kComma, kComma};
    Result result = run(stream, setup);
    expect_none(test, result);
    test.equal((long long)result.counters.a_matches, 2, "A matches");
  }
}

void test_holdoff() {
  Stream stream;
  stream.add(kX);
  stream.idle(2);
  size_t first = stream.add(kY);
  stream.add(kX);
  stream.idle(2);
  size_t second = stream.add(kY);
  const long gap = 240;  // Y1 to Y2 in samples
  {
    Case test("holdoff suppresses a second sequence candidate");
    Setup setup;
    setup.holdoff = gap + 1;
    Result result = run(stream, setup);
    std::vector<dso::QualifiedRecord> events = result.sequence();
    test.equal(span(result, first, second), gap * 256, "Y1 to Y2 time");
    test.equal(long(events.size()), 1, "sequence events");
    if (!events.empty() && result.at(first)) test.expect(end_time(events[0]) == result.at(first)->stop, "first B qualified");
    test.equal((long long)result.counters.a_matches, 2, "A matches");
    setup.holdoff = gap;
    test.equal(long(run(stream, setup).sequence().size()), 2, "sequence events with a holdoff of the gap");
  }

  // Y2 is suppressed but still closes its window, so Y3 after the holdoff has nothing to match
  Stream closing = stream;
  closing.add(kIdle);
  size_t third = closing.add(kY);
  Stream control = closing;
  control.symbols[second] = kZ;
  {
    Case test("a candidate suppressed by the holdoff closes the window");
    Setup setup;
    setup.holdoff = gap + 1;
    Result result = run(closing, setup);
    test.equal(long(result.sequence().size()), 1, "sequence events");
    Result open = run(control, setup);
    std::vector<dso::QualifiedRecord> events = open.sequence();
    test.equal(long(events.size()), 2, "sequence events without Y2");
    if (events.size() == 2 && open.at(third))
      test.expect(end_time(events[1]) == open.at(third)->stop, "Y3 qualified without Y2");
  }
}

// Stream with A, a long gap and B, and the block where a change between them lands
struct Gap {
  Stream stream;
  size_t a, b;
  uint64_t middle;  // a data block between A's end and B's start
  Result reference;

  explicit Gap(const Setup& setup = Setup()) {
    a = stream.add(kX);
    stream.idle(6);
    b = stream.add(kY);
    reference = run(stream, setup);
    const dso::SymbolRecord* end_a = reference.at(a);
    middle = end_a ? end_a->block + 10 : 0;
  }
};

void test_closing() {
  Gap gap;
  {
    Case test("closing: reference without a change fires");
    expect_one(test, gap.reference, gap.a, gap.b);
  }
  const struct {
    const char* name;
    Field field;
    uint32_t value;
    bool closes;
  } writes[] = {
      {"mode", Field::Mode, 7, true},
      {"A length", Field::SeqALength, 1, true},
      {"B length", Field::SeqBLength, 1, true},
      {"limit kind", Field::SeqLimitKind, 0, true},
      {"limit", Field::SeqLimit, 1024, true},
      {"pattern value", Field::PatValue, kX, false},
      {"pattern mask", Field(int(Field::PatMask) + 8), 0x1FF, false},
      {"holdoff", Field::Holdoff, 0, false},
  };
  for (const auto& write : writes) {
    Case test(std::string("closing: an apply of the ") + write.name + " mid-window" +
              (write.closes ? " closes it" : " leaves it open"));
    Setup setup;
    setup.applies.push_back({gap.middle, write.field, write.value});
    Result result = run(gap.stream, setup);
    if (write.closes)
      expect_none(test, result);
    else
      expect_one(test, result, gap.a, gap.b);
  }

  const dso::SymbolRecord* end_b = gap.reference.at(gap.b);
  uint64_t b_block = end_b ? end_b->block : 0;
  {
    Case test("closing: an apply of the limit at B's own block closes the window before B");
    Setup setup;
    setup.applies.push_back({b_block, Field::SeqLimit, 1024});
    expect_none(test, run(gap.stream, setup));
  }
  {
    Case test("closing: an apply of the limit in the block after B's comes too late");
    Setup setup;
    setup.applies.push_back({b_block + 1, Field::SeqLimit, 1024});
    expect_one(test, run(gap.stream, setup), gap.a, gap.b);
  }
  {
    Case test("closing: an invalid block between A and B");
    Setup setup;
    setup.invalid.push_back(gap.middle);
    Result result = run(gap.stream, setup);
    test.equal(long(result.sequence().size()), 0, "sequence events");
    const auto& symbols = result.symbols;
    bool b_seen = std::any_of(symbols.begin(), symbols.end(), [](const dso::SymbolRecord& s) { return !s.k && s.data == kY; });
    test.expect(b_seen, "B was not decoded after the new run");
  }
  {
    Case test("closing: a lock between A and B");
    // One extra bit after A moves the commas, and the aligner locks again on the second
    Stream slipped = gap.stream;
    slipped.slips.push_back(gap.a + 2);
    Result result = run(slipped, Setup());
    test.equal(long(result.sequence().size()), 0, "sequence events");
    const auto& symbols = result.symbols;
    bool b_seen = std::any_of(symbols.begin(), symbols.end(), [](const dso::SymbolRecord& s) { return !s.k && s.data == kY; });
    test.expect(b_seen, "B was not decoded after the lock");
  }
}

// A = D21.5 D3.0 with an apply at the block of D3.0, so the apply lands between A's symbols
void test_history_clear() {
  Stream stream;
  stream.add(kX);
  size_t a = stream.add(kW);
  stream.idle(2);
  size_t b = stream.add(kY);
  Setup base;
  base.a = {kX, kW};
  Result reference = run(stream, base);
  const dso::SymbolRecord* end_a = reference.at(a);
  uint64_t a_block = end_a ? end_a->block : 0;
  {
    Case test("history: reference with A across two symbols");
    expect_one(test, reference, a, b);
    test.equal((long long)reference.counters.a_matches, 1, "A matches");
  }
  const struct {
    const char* name;
    Field field;
    uint32_t value;
    bool clears;
  } writes[] = {
      {"mode", Field::Mode, 7, true},
      {"A length", Field::SeqALength, 2, true},
      {"B length", Field::SeqBLength, 1, true},
      {"limit kind", Field::SeqLimitKind, 0, false},
      {"limit", Field::SeqLimit, 1024, false},
  };
  for (const auto& write : writes) {
    Case test(std::string("history: an apply of the ") + write.name + " in sequence mode" +
              (write.clears ? " clears it" : " keeps it"));
    Setup setup = base;
    setup.applies.push_back({a_block, write.field, write.value});
    Result result = run(stream, setup);
    test.equal((long long)result.counters.a_matches, write.clears ? 0 : 1, "A matches");
    if (write.clears)
      expect_none(test, result);
    else
      expect_one(test, result, a, b);
  }

  // Pattern mode P = 2 on D21.5 D3.0 with a change of mode at D3.0's block
  const struct {
    const char* name;
    uint32_t before;
    Field field;
    uint32_t value;
    bool option;
    long events;
  } changes[] = {
      {"mode 7 to 1 clears the history", 7, Field::Mode, 1, true, 0},
      {"mode 1 to 1 keeps the history", 1, Field::Mode, 1, true, 1},
      {"A length in mode 1 keeps the history", 1, Field::SeqALength, 2, true, 1},
      {"mode 7 to 1 without the option keeps the history", 7, Field::Mode, 1, false, 1},
  };
  for (const auto& change : changes) {
    Case test(std::string("history: ") + change.name);
    Setup setup = base;
    setup.mode = change.before;
    setup.option = change.option;
    setup.applies.push_back({a_block, change.field, change.value});
    Result result = run(stream, setup);
    long pattern = long(std::count_if(result.qualified.begin(), result.qualified.end(),
                                      [](const dso::QualifiedRecord& event) { return event.mode == Mode::Pattern; }));
    test.equal(pattern, change.events, "pattern events");
  }
  {
    Case test("history: mode 1 to 7 clears it, so A across the apply does not match");
    Setup setup = base;
    setup.mode = 1;
    setup.applies.push_back({a_block, Field::Mode, 7});
    Result result = run(stream, setup);
    test.equal((long long)result.counters.a_matches, 0, "A matches");
    expect_none(test, result);
  }
}

void test_a_counter() {
  Stream stream;
  size_t a = stream.add(kX);
  stream.idle(2);
  Result reference = run(stream, Setup());
  const dso::SymbolRecord* end_a = reference.at(a);
  uint64_t decision = (end_a ? end_a->block : 0) + dso::kDecisionLatency;
  Case test("A match counter advances at the decision of A's data block");
  Setup setup;
  setup.stop_after = decision;
  test.equal((long long)run(stream, setup).counters.a_matches, 0, "A matches before the decision");
  setup.stop_after = decision + 1;
  test.equal((long long)run(stream, setup).counters.a_matches, 1, "A matches at the decision");
}

void test_option_off() {
  Stream stream;
  stream.add(kX);
  stream.idle(2);
  stream.add(kY);
  {
    Case test("without the option mode 7 acts as off");
    Setup setup;
    setup.option = false;
    Result result = run(stream, setup);
    test.equal(long(result.qualified.size()), 0, "qualified events");
    test.equal((long long)result.counters.a_matches, 0, "A matches");
    test.equal(long(result.triggers.size()), 0, "triggers");
  }
  {
    Case test("without the option the records of pattern mode equal those with it");
    Setup setup;
    setup.mode = 1;
    setup.a = {kIdle, kY};
    setup.applies = {{30, Field::SeqALength, 3}, {60, Field::SeqLimit, 5}, {90, Field::Mode, 1}};
    Result with = run(stream, setup);
    setup.option = false;
    Result without = run(stream, setup);
    auto same = [](const Result& x, const Result& y) {
      if (x.qualified.size() != y.qualified.size() || x.triggers.size() != y.triggers.size() ||
          x.symbols.size() != y.symbols.size())
        return false;
      for (size_t n = 0; n < x.qualified.size(); n++)
        if (x.qualified[n].index != y.qualified[n].index || x.qualified[n].frac != y.qualified[n].frac ||
            x.qualified[n].held != y.qualified[n].held || x.qualified[n].distance != y.qualified[n].distance)
          return false;
      return true;
    };
    test.expect(!with.qualified.empty(), "no pattern events");
    test.expect(same(with, without), "records differ");
    test.equal(with.triggers.empty() ? -1 : with.triggers[0].distance, 0, "distance of a pattern trigger");
  }
}

}  // namespace

int main() {
  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  test_basic();
  test_time_limit();
  test_count_limit();
  test_count_saturation();
  test_order();
  test_pb_gate();
  test_holdoff();
  test_closing();
  test_history_clear();
  test_a_counter();
  test_option_off();
  std::printf("%d checks, %d cases failed\n", checks, failures);
  return failures ? 1 : 0;
}
