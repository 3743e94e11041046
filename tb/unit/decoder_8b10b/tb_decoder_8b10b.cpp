// Decoder against the model's 8b/10b tables: every code under each running
// disparity, then a long stream with locks, valid codes and random codes
#include <array>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <random>

#include "Vdecoder_8b10b.h"
#include "code8b10b.h"
#include "verilated.h"

namespace {

struct Input {
  bool valid;
  uint16_t code;
  bool lock;
  bool check;
  dso::Decoded expected;
};

constexpr int kLatency = 3;
constexpr uint16_t kSetMinus = 0x305;  // K28.5 of the RD+ column, leaves rd minus
constexpr uint16_t kSetPlus = 0x0FA;   // K28.5 of the RD- column, leaves rd plus

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Vdecoder_8b10b dut;
  std::deque<Input> line;
  long checked = 0, errors = 0;

  auto tick = [&](const Input& in) {
    dut.in_tag = 0x800000 | 0;  // valid, not first, no apply
    dut.in_valid = in.valid;
    dut.in_code = in.code;
    dut.in_start = 0;
    dut.in_stop = 0;
    dut.in_lock = in.lock;
    dut.in_lock_late = 0;
    dut.clk = 0;
    dut.eval();
    dut.clk = 1;
    dut.eval();
    line.push_back(in);
    if (line.size() > kLatency) line.pop_front();
    if (line.size() == kLatency && line.front().check) {
      const Input& head = line.front();
      // symbol_rec_t: valid, code[9:0], k, data[7:0], code_err, disp_err, start, stop
      uint32_t high = dut.out_symbol[2];
      unsigned disp_err = (high >> 0) & 1;
      unsigned code_err = (high >> 1) & 1;
      unsigned data = (high >> 2) & 0xFF;
      unsigned k = (high >> 10) & 1;
      unsigned valid = (high >> 21) & 1;
      unsigned value = (k << 8) | data;
      ++checked;
      if (!valid || value != head.expected.value || code_err != head.expected.code_err ||
          disp_err != head.expected.disp_err) {
        if (errors < 10)
          std::printf("FAIL: check %ld code %03x gives value %03x code_err %u disp_err %u, model %03x %d %d\n", checked, head.code,
                      value, code_err, disp_err, head.expected.value, head.expected.code_err,
                      head.expected.disp_err);
        ++errors;
      }
    }
  };

  dut.rst = 1;
  for (int i = 0; i < 4; ++i) tick({false, 0, false, false, {}});
  dut.rst = 0;

  // Every code under each running disparity
  for (int rd = 0; rd < 3; ++rd) {
    for (uint16_t code = 0; code < 1024; ++code) {
      auto disparity = static_cast<dso::Disparity>(rd);
      if (disparity == dso::Disparity::Minus) tick({true, kSetMinus, true, false, {}});
      if (disparity == dso::Disparity::Plus) tick({true, kSetPlus, true, false, {}});
      bool lock = disparity == dso::Disparity::Unknown;
      tick({true, code, lock, true, dso::decode_8b10b(code, disparity)});
    }
  }

  // Stream with the model tracking the running disparity
  std::mt19937 random(12345);
  dso::Disparity rd = dso::Disparity::Unknown;
  for (int n = 0; n < 200000; ++n) {
    unsigned pick = random() % 100;
    bool lock = pick < 2 || n == 0;
    if (lock) rd = dso::Disparity::Unknown;
    uint16_t code;
    if (pick < 90) {
      uint16_t value = random() % 268;
      value = value < 256 ? value : std::array<uint16_t, 12>{0x11C, 0x13C, 0x15C, 0x17C, 0x19C, 0x1BC, 0x1DC,
                                                              0x1FC, 0x1F7, 0x1FB, 0x1FD, 0x1FE}[value - 256];
      dso::Disparity column = rd == dso::Disparity::Unknown ? dso::Disparity(random() % 2) : rd;
      if (random() % 50 == 0) column = column == dso::Disparity::Plus ? dso::Disparity::Minus : dso::Disparity::Plus;
      code = dso::encode_8b10b(value, column).code;
    } else {
      code = random() % 1024;
    }
    bool valid = random() % 8 != 0;
    dso::Decoded expected{};
    if (valid) {
      expected = dso::decode_8b10b(code, rd);
      rd = expected.next;
    }
    tick({valid, code, lock, valid, expected});
  }
  for (int i = 0; i < kLatency; ++i) tick({false, 0, false, false, {}});

  if (errors) {
    std::printf("FAIL: %ld of %ld decodes differ from the model\n", errors, checked);
    return 1;
  }
  std::printf("PASS: %ld decodes agree with the model\n", checked);
  return 0;
}
