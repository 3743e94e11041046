// 8b/10b code of Widmer and Franaszek, bit order abcdei fghj with a in bit 9
#pragma once

#include <cstdint>
#include <string>

namespace linkgen {

// A symbol value as {K, data}, K in bit 8
using Symbol = uint16_t;

constexpr Symbol kK28_5 = 0x1BC;

// Running disparity, false for minus
struct Encoded {
  uint16_t code;
  bool rd_after;
};

bool is_valid_symbol(Symbol symbol);

// Encodes one symbol in the column of the given running disparity
Encoded encode(Symbol symbol, bool rd);

// Looks a code up in both columns. Returns false for a code error.
struct Decoded {
  Symbol symbol;
  bool in_minus;   // found in the RD- column
  bool in_plus;    // found in the RD+ column
  bool rd_after_minus;
  bool rd_after_plus;
};
bool decode(uint16_t code, Decoded& result);

int ones(uint16_t code);

// Parses "K28.5", "D16.2" or a hex value "0x1BC"; throws on a bad name
Symbol parse_symbol(const std::string& text);
std::string symbol_name(Symbol symbol);

}  // namespace linkgen
