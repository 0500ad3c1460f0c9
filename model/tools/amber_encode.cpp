// Encodes cubics into segment words, one line in and one line out
#include "amber_model.h"

#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <iostream>
#include <sstream>
#include <string>

using namespace amber;

static bool parse_real(const std::string &text, double *value) {
  char *end = nullptr;
  *value = std::strtod(text.c_str(), &end);
  return !text.empty() && *end == '\0';
}

static bool parse_int(const std::string &text, long *value) {
  char *end = nullptr;
  *value = std::strtol(text.c_str(), &end, 0);
  return !text.empty() && *end == '\0';
}

int main(int argc, char **) {
  if (argc != 1) {
    std::fprintf(stderr, "usage: amber_encode < lines of DURATION FLAGS C0 C1 C2 C3\n");
    return 2;
  }

  std::string line;
  int line_number = 0;
  while (std::getline(std::cin, line)) {
    ++line_number;
    if (line.empty() || line[0] == '#') continue;

    // DURATION FLAGS C0 C1 C2 C3, reals in any strtod form (hex floats keep every bit)
    std::istringstream fields(line);
    std::string text[6], extra;
    for (auto &field : text) fields >> field;
    long duration = 0, flags = 0;
    Cubic cubic;
    if (!parse_int(text[0], &duration) || !parse_int(text[1], &flags) || !parse_real(text[2], &cubic.c0) ||
        !parse_real(text[3], &cubic.c1) || !parse_real(text[4], &cubic.c2) || !parse_real(text[5], &cubic.c3) ||
        (fields >> extra)) {
      std::fprintf(stderr, "amber_encode: line %d: cannot parse '%s'\n", line_number, line.c_str());
      return 1;
    }

    // the encoder takes an int, so out-of-range values must not wrap into range
    Segment segment;
    bool ok = duration >= -1 && duration <= 4096 && flags >= -1 && flags <= 64 &&
              encode_cubic(cubic, int(duration), int(flags), &segment);
    if (!ok) {
      std::printf("refused\n");
      continue;
    }

    SegmentWords words = pack_segment(segment);
    uint32_t data[5] = {};
    for (int bit = 0; bit < 144; ++bit)
      if ((words.word[bit / 36] >> (bit % 36)) & 1) data[bit / 32] |= 1u << (bit % 32);
    std::printf("%09" PRIx64 " %09" PRIx64 " %09" PRIx64 " %09" PRIx64, words.word[0], words.word[1], words.word[2],
                words.word[3]);
    for (uint32_t word : data) std::printf(" %08" PRIx32, word);
    std::printf(" %a\n", amplitude_error(cubic, int(duration), nullptr));
  }

  if (std::ferror(stdout) || std::fflush(stdout) != 0) {
    std::fprintf(stderr, "amber_encode: write error\n");
    return 1;
  }
  return 0;
}
