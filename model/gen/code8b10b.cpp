#include "code8b10b.h"

#include <array>
#include <cstdio>
#include <stdexcept>

namespace linkgen {
namespace {

// abcdei in the RD- column, data x = EDCBA
constexpr uint8_t kSixMinus[32] = {
    0b100111, 0b011101, 0b101101, 0b110001, 0b110101, 0b101001, 0b011001, 0b111000,
    0b111001, 0b100101, 0b010101, 0b110100, 0b001101, 0b101100, 0b011100, 0b010111,
    0b011011, 0b100011, 0b010011, 0b110010, 0b001011, 0b101010, 0b011010, 0b111010,
    0b110011, 0b100110, 0b010110, 0b110110, 0b001110, 0b101110, 0b011110, 0b101011,
};

// fghj in the RD- column, y = HGF, primary 7
constexpr uint8_t kFourMinus[8] = {0b1011, 0b1001, 0b0101, 0b1100, 0b1101, 0b1010, 0b0110, 0b1110};
constexpr uint8_t kAlt7Minus = 0b0111;

int popcount(unsigned value) { return __builtin_popcount(value); }

uint8_t six_bits(int x, bool rd) {
  uint8_t code = kSixMinus[x];
  if (rd && (popcount(code) != 3 || x == 7)) code = ~code & 0x3F;
  return code;
}

uint8_t four_bits(int y, bool rd) {
  uint8_t code = kFourMinus[y];
  if (rd && (popcount(code) != 2 || y == 3)) code = ~code & 0xF;
  return code;
}

struct Table {
  // code -> symbol + 1 per column, 0 when absent
  std::array<uint16_t, 1024> minus{};
  std::array<uint16_t, 1024> plus{};
  Table() {
    for (int value = 0; value < 512; value++) {
      if (!is_valid_symbol(value)) continue;
      for (int rd = 0; rd < 2; rd++) {
        uint16_t code = encode(value, rd).code;
        auto& column = rd ? plus : minus;
        auto& other = rd ? minus : plus;
        if (column[code] != 0 || (other[code] != 0 && other[code] != value + 1))
          throw std::logic_error("8b/10b table collision");
        column[code] = value + 1;
      }
    }
  }
};

const Table& table() {
  static const Table instance;
  return instance;
}

}  // namespace

int ones(uint16_t code) { return popcount(code & 0x3FF); }

bool is_valid_symbol(Symbol symbol) {
  if (symbol < 0x100) return true;
  if (symbol > 0x1FF) return false;
  int x = symbol & 0x1F;
  int y = (symbol >> 5) & 7;
  return x == 28 || (y == 7 && (x == 23 || x == 27 || x == 29 || x == 30));
}

Encoded encode(Symbol symbol, bool rd) {
  if (!is_valid_symbol(symbol)) throw std::invalid_argument("not an 8b/10b symbol");
  bool control = symbol & 0x100;
  int x = symbol & 0x1F;
  int y = (symbol >> 5) & 7;

  uint8_t six;
  if (control && x == 28)
    six = rd ? 0b110000 : 0b001111;
  else
    six = six_bits(x, rd);
  bool rd_mid = popcount(six) == 3 ? rd : popcount(six) > 3;

  uint8_t four;
  bool alternate = control ? y == 7
                           : (y == 7 && ((!rd_mid && (x == 17 || x == 18 || x == 20)) ||
                                         (rd_mid && (x == 11 || x == 13 || x == 14))));
  if (alternate) {
    four = rd_mid ? (~kAlt7Minus & 0xF) : kAlt7Minus;
  } else {
    four = four_bits(y, rd_mid);
    // K28.1, .2, .5 and .6 invert their balanced fghj after an RD- six-bit block
    if (control && !rd_mid && popcount(four) == 2 && y != 3) four = ~four & 0xF;
  }
  bool rd_after = popcount(four) == 2 ? rd_mid : popcount(four) > 2;
  return {static_cast<uint16_t>((six << 4) | four), rd_after};
}

bool decode(uint16_t code, Decoded& result) {
  const Table& lookup = table();
  code &= 0x3FF;
  uint16_t minus = lookup.minus[code];
  uint16_t plus = lookup.plus[code];
  if (minus == 0 && plus == 0) return false;
  result.symbol = (minus ? minus : plus) - 1;
  result.in_minus = minus != 0;
  result.in_plus = plus != 0;
  result.rd_after_minus = minus ? encode(result.symbol, false).rd_after : false;
  result.rd_after_plus = plus ? encode(result.symbol, true).rd_after : true;
  return true;
}

Symbol parse_symbol(const std::string& text) {
  unsigned x = 0, y = 0;
  char kind = 0;
  char tail = 0;
  if (text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X')) {
    Symbol value = static_cast<Symbol>(std::stoul(text, nullptr, 16));
    if (!is_valid_symbol(value)) throw std::invalid_argument("not an 8b/10b symbol: " + text);
    return value;
  }
  if (std::sscanf(text.c_str(), "%c%u.%u%c", &kind, &x, &y, &tail) != 3 || x > 31 || y > 7 ||
      (kind != 'D' && kind != 'K'))
    throw std::invalid_argument("bad symbol name: " + text);
  Symbol value = static_cast<Symbol>((kind == 'K' ? 0x100 : 0) | (y << 5) | x);
  if (!is_valid_symbol(value)) throw std::invalid_argument("no such control symbol: " + text);
  return value;
}

std::string symbol_name(Symbol symbol) {
  char text[16];
  std::snprintf(text, sizeof text, "%c%u.%u", (symbol & 0x100) ? 'K' : 'D', symbol & 0x1F,
                (symbol >> 5) & 7);
  return text;
}

}  // namespace linkgen
