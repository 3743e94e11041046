// 8b/10b encode and decode tables
#pragma once

#include <cstdint>

namespace dso {

enum class Disparity : uint8_t { Minus = 0, Plus = 1, Unknown = 2 };

struct Encoded {
  bool valid;         // value is a data byte or one of the twelve control codes
  uint16_t code;      // code[9] = a, transmitted first
  Disparity next;
};

struct Decoded {
  uint16_t value;     // {K, data}
  bool code_err;
  bool disp_err;
  Disparity next;
};

// value is {K, data}; rd must be Minus or Plus
Encoded encode_8b10b(uint16_t value, Disparity rd);

Decoded decode_8b10b(uint16_t code, Disparity rd);

// Returns an empty string when the tables pass their consistency checks
const char* check_8b10b_tables();

}  // namespace dso
