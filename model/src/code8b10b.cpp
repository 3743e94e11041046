// 8b/10b code of Widmer and Franaszek, bit order abcdei fghj
#include "code8b10b.h"

#include <array>
#include <bitset>

namespace dso {
namespace {

// 5b/6b sub-blocks abcdei, columns RD- and RD+
const char* const kSixBit[32][2] = {
    {"100111", "011000"}, {"011101", "100010"}, {"101101", "010010"}, {"110001", "110001"},
    {"110101", "001010"}, {"101001", "101001"}, {"011001", "011001"}, {"111000", "000111"},
    {"111001", "000110"}, {"100101", "100101"}, {"010101", "010101"}, {"110100", "110100"},
    {"001101", "001101"}, {"101100", "101100"}, {"011100", "011100"}, {"010111", "101000"},
    {"011011", "100100"}, {"100011", "100011"}, {"010011", "010011"}, {"110010", "110010"},
    {"001011", "001011"}, {"101010", "101010"}, {"011010", "011010"}, {"111010", "000101"},
    {"110011", "001100"}, {"100110", "100110"}, {"010110", "010110"}, {"110110", "001001"},
    {"001110", "001110"}, {"101110", "010001"}, {"011110", "100001"}, {"101011", "010100"},
};
const char* const kSixBitK28[2] = {"001111", "110000"};

// 3b/4b sub-blocks fghj, columns by the running disparity after the 6b sub-block
const char* const kFourBitData[8][2] = {
    {"1011", "0100"}, {"1001", "1001"}, {"0101", "0101"}, {"1100", "0011"},
    {"1101", "0010"}, {"1010", "1010"}, {"0110", "0110"}, {"1110", "0001"},
};
const char* const kFourBitDataA7[2] = {"0111", "1000"};
const char* const kFourBitControl[8][2] = {
    {"1011", "0100"}, {"0110", "1001"}, {"1010", "0101"}, {"1100", "0011"},
    {"1101", "0010"}, {"0101", "1010"}, {"1001", "0110"}, {"0111", "1000"},
};

constexpr uint16_t kComma = 0x1F;   // 0011111 in a..f
constexpr uint16_t kCommaInv = 0x60;

unsigned parse_bits(const char* text) {
  unsigned value = 0;
  for (; *text; ++text) value = value << 1 | unsigned(*text == '1');
  return value;
}

int ones(unsigned value) { return int(std::bitset<16>(value).count()); }

Disparity after(Disparity rd, unsigned bits, int width) {
  int balance = 2 * ones(bits) - width;
  if (balance > 0) return Disparity::Plus;
  if (balance < 0) return Disparity::Minus;
  return rd;
}

bool is_control(unsigned value) {
  unsigned x = value & 31, y = (value >> 5) & 7;
  return x == 28 || (y == 7 && (x == 23 || x == 27 || x == 29 || x == 30));
}

Encoded encode_raw(uint16_t value, Disparity rd) {
  bool k = value & 0x100;
  unsigned x = value & 31, y = (value >> 5) & 7;
  if (k && !is_control(value & 0xFF)) return {false, 0, rd};
  int column = rd == Disparity::Plus;

  unsigned six = parse_bits(k && x == 28 ? kSixBitK28[column] : kSixBit[x][column]);
  Disparity middle = after(rd, six, 6);
  int column4 = middle == Disparity::Plus;

  const char* four_text;
  if (k) {
    four_text = kFourBitControl[y][column4];
  } else if (y == 7 && ((middle == Disparity::Minus && (x == 17 || x == 18 || x == 20)) ||
                        (middle == Disparity::Plus && (x == 11 || x == 13 || x == 14)))) {
    four_text = kFourBitDataA7[column4];
  } else {
    four_text = kFourBitData[y][column4];
  }
  unsigned four = parse_bits(four_text);
  return {true, uint16_t(six << 4 | four), after(middle, four, 4)};
}

struct Column {
  int16_t value = -1;  // -1: no encoding in this column
  Disparity next = Disparity::Unknown;
};

struct Tables {
  std::array<std::array<Encoded, 512>, 2> encode{};
  std::array<std::array<Column, 1024>, 2> decode{};
  const char* error = "";
};

Tables build_tables() {
  Tables tables;
  for (int column = 0; column < 2; ++column) {
    Disparity rd = column ? Disparity::Plus : Disparity::Minus;
    for (unsigned value = 0; value < 512; ++value) {
      Encoded encoded = encode_raw(uint16_t(value), rd);
      tables.encode[column][value] = encoded;
      if (!encoded.valid) continue;
      Column& entry = tables.decode[column][encoded.code];
      if (entry.value >= 0) tables.error = "two values share one code in a column";
      entry.value = int16_t(value);
      entry.next = encoded.next;
    }
  }
  return tables;
}

const Tables& tables() {
  static const Tables instance = build_tables();
  return instance;
}

}  // namespace

Encoded encode_8b10b(uint16_t value, Disparity rd) {
  return tables().encode[rd == Disparity::Plus][value & 0x1FF];
}

Decoded decode_8b10b(uint16_t code, Disparity rd) {
  code &= 0x3FF;
  const Column& minus = tables().decode[0][code];
  const Column& plus = tables().decode[1][code];

  if (minus.value < 0 && plus.value < 0) return {0, true, false, after(rd, code, 10)};

  if (rd != Disparity::Unknown) {
    const Column& own = rd == Disparity::Plus ? plus : minus;
    const Column& other = rd == Disparity::Plus ? minus : plus;
    if (own.value >= 0) return {uint16_t(own.value), false, false, own.next};
    return {uint16_t(other.value), false, true, other.next};
  }

  // A code found in both columns is neutral in both sub-blocks, so it tells
  // nothing about rd and rd stays unknown.
  if (minus.value < 0) return {uint16_t(plus.value), false, false, plus.next};
  if (plus.value < 0) return {uint16_t(minus.value), false, false, minus.next};
  return {uint16_t(minus.value), false, false, Disparity::Unknown};
}

const char* check_8b10b_tables() {
  const Tables& table = tables();
  if (*table.error) return table.error;

  // Count of values
  int values = 0;
  for (unsigned value = 0; value < 512; ++value) values += table.encode[0][value].valid;
  if (values != 268) return "expected 256 data and 12 control values";

  // Round trip and disparity
  for (int column = 0; column < 2; ++column) {
    Disparity rd = column ? Disparity::Plus : Disparity::Minus;
    for (unsigned value = 0; value < 512; ++value) {
      const Encoded& encoded = table.encode[column][value];
      if (!encoded.valid) continue;
      int count = ones(encoded.code);
      if (column == 0 && count != 5 && count != 6) return "RD- code with wrong disparity";
      if (column == 1 && count != 5 && count != 4) return "RD+ code with wrong disparity";
      if (encoded.next != after(rd, encoded.code, 10)) return "wrong running disparity after a code";
      Decoded decoded = decode_8b10b(encoded.code, rd);
      if (decoded.value != value || decoded.code_err || decoded.disp_err || decoded.next != encoded.next)
        return "decode does not invert encode";
      const Column& other = table.decode[1 - column][encoded.code];
      if (other.value >= 0 && other.value != int(value)) return "a code decodes to two values";
    }
  }

  // Comma only in K28.1, K28.5 and K28.7
  for (int column = 0; column < 2; ++column) {
    for (unsigned value = 0; value < 512; ++value) {
      const Encoded& encoded = table.encode[column][value];
      if (!encoded.valid) continue;
      unsigned head = encoded.code >> 3;
      bool comma = head == kComma || head == kCommaInv;
      bool expected = value == 0x13C || value == 0x1BC || value == 0x1FC;
      if (comma != expected) return "comma in an unexpected code";
    }
  }

  // Known code groups
  struct Known {
    uint16_t value;
    Disparity rd;
    uint16_t code;
  };
  const Known known[] = {
      {0x1BC, Disparity::Minus, 0x0FA}, {0x1BC, Disparity::Plus, 0x305},
      {0x0B5, Disparity::Minus, 0x2AA}, {0x0B5, Disparity::Plus, 0x2AA},
      {0x000, Disparity::Minus, 0x274}, {0x000, Disparity::Plus, 0x18B},
      {0x0F1, Disparity::Minus, 0x237}, {0x0EB, Disparity::Plus, 0x348},
      {0x1FC, Disparity::Minus, 0x0F8}, {0x1F7, Disparity::Minus, 0x3A8},
      {0x1F7, Disparity::Plus, 0x057}, {0x13C, Disparity::Plus, 0x306},
  };
  for (const Known& entry : known)
    if (encode_8b10b(entry.value, entry.rd).code != entry.code) return "a known code group differs";

  return "";
}

}  // namespace dso
