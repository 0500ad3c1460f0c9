// Amplitude error and spur measurements against the precision targets
#include "amber_model.h"

#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <random>
#include <string>
#include <vector>

using namespace amber;

namespace {

constexpr double kAmplitudeTarget = 2.0;   // output LSBs
constexpr double kSpurTarget = -90.0;      // dB below the tone
// Cubics stay 8 LSB inside full scale, because Y wraps when the rounding
// error carries a peak past 2^17 - 1.
constexpr double kFullScale = 131063.0;

struct Shape {
  std::string name;
  double cheb[4];   // coefficients of T0 to T3 over the segment, in full scales
};

// cubic in n from a Chebyshev series on x = 2n/(D-1) - 1
Cubic from_chebyshev(const double cheb[4], int duration, double margin) {
  double b0 = cheb[0] - cheb[2], b1 = cheb[1] - 3 * cheb[3], b2 = 2 * cheb[2], b3 = 4 * cheb[3];
  double alpha = 2.0 / (duration - 1), beta = -1.0;
  // p(alpha n + beta), expanded
  Cubic cubic;
  cubic.c0 = b0 + b1 * beta + b2 * beta * beta + b3 * beta * beta * beta;
  cubic.c1 = alpha * (b1 + 2 * b2 * beta + 3 * b3 * beta * beta);
  cubic.c2 = alpha * alpha * (b2 + 3 * b3 * beta);
  cubic.c3 = alpha * alpha * alpha * b3;
  double scale = kFullScale - margin;
  cubic.c0 *= scale;
  cubic.c1 *= scale;
  cubic.c2 *= scale;
  cubic.c3 *= scale;
  return cubic;
}

// Move each coefficient by less than a word LSB so that every word rounds
// with an error of 0.49 LSB in the same direction, the worst case of the
// error bound.
Cubic worst_rounding(Cubic cubic, double fraction) {
  auto nudge = [fraction](double exact) { return std::floor(exact) + fraction; };
  double w3 = nudge(6 * cubic.c3 * std::ldexp(1.0, 25));
  cubic.c3 = w3 / 6 / std::ldexp(1.0, 25);
  double w2 = nudge((2 * cubic.c2 + 6 * cubic.c3) * std::ldexp(1.0, 21));
  cubic.c2 = (w2 / std::ldexp(1.0, 21) - 6 * cubic.c3) / 2;
  double w1 = nudge((cubic.c1 + cubic.c2 + cubic.c3) * std::ldexp(1.0, 18));
  cubic.c1 = w1 / std::ldexp(1.0, 18) - cubic.c2 - cubic.c3;
  double w0 = nudge((cubic.c0 + 0.5) * 8);
  cubic.c0 = w0 / 8 - 0.5;
  return cubic;
}

std::vector<Shape> shapes(bool quick, std::mt19937_64 &random) {
  std::vector<Shape> list = {
      {"chebyshev T3", {0, 0, 0, 1}},
      {"negative T3", {0, 0, 0, -1}},
      {"ramp up", {0, 1, 0, 0}},
      {"ramp down", {0, -1, 0, 0}},
  };
  if (quick) return list;
  list.push_back({"chebyshev T2", {0, 0, 1, 0}});
  list.push_back({"negative T2", {0, 0, -1, 0}});
  list.push_back({"cube", {0, 0.75, 0, 0.25}});
  list.push_back({"constant top", {1, 0, 0, 0}});
  list.push_back({"constant bottom", {-1, 0, 0, 0}});
  std::uniform_real_distribution<double> uniform(-1.0, 1.0);
  for (int k = 0; k < 8; ++k) {
    Shape shape{"random " + std::to_string(k), {}};
    double sum = 0;
    for (double &c : shape.cheb) sum += std::fabs(c = uniform(random));
    for (double &c : shape.cheb) c /= sum;
    list.push_back(shape);
  }
  return list;
}

// special tones first, then the random ones from index *listed on
std::vector<uint64_t> spur_ftws(bool quick, std::mt19937_64 &random, size_t *listed) {
  const uint64_t one_turn = uint64_t(1) << 48;
  std::vector<uint64_t> list;
  for (int divisor : {3, 4, 6, 8, 16}) {
    list.push_back(one_turn / divisor);
    list.push_back(one_turn / divisor + 1);
    list.push_back(one_turn - one_turn / divisor);
  }
  for (uint64_t tiny : {1ull, 2ull, 3ull, 255ull, 4096ull}) list.push_back(tiny);
  for (uint64_t offset : {1ull, 2ull, 1ull << 20, 1ull << 30}) {
    list.push_back((one_turn >> 1) - offset);
    list.push_back((one_turn >> 1) + offset);
  }
  list.push_back(one_turn >> 1);
  list.push_back(one_turn - 1);
  if (!quick) {
    for (int bit = 0; bit < 48; ++bit) {
      list.push_back(uint64_t(1) << bit);
      list.push_back((uint64_t(1) << bit) - 1);
      list.push_back(one_turn - (uint64_t(1) << bit));
    }
    for (int bits : {8, 16, 20, 28, 32}) {
      std::uniform_int_distribution<uint64_t> high(0, (one_turn >> bits) - 1);
      for (int k = 0; k < 8; ++k) list.push_back((high(random) << bits) | ((uint64_t(1) << bits) - 1));
    }
  }
  size_t total = quick ? 64 : 2048;
  std::uniform_int_distribution<uint64_t> any(1, one_turn - 1);
  std::vector<uint64_t> unique;
  for (uint64_t ftw : list)
    if (std::find(unique.begin(), unique.end(), ftw) == unique.end()) unique.push_back(ftw);
  *listed = unique.size();
  while (unique.size() < total) {
    uint64_t ftw = any(random);
    if (std::find(unique.begin(), unique.end(), ftw) == unique.end()) unique.push_back(ftw);
  }
  return unique;
}

}  // namespace

int main(int argc, char **argv) {
  bool quick = false;
  for (int k = 1; k < argc; ++k) {
    if (std::strcmp(argv[k], "--quick") == 0) {
      quick = true;
    } else {
      std::fprintf(stderr, "usage: amber_measure [--quick]\n");
      return 2;
    }
  }
  std::mt19937_64 random(0x414d5331);

  // amplitude error over every duration
  std::vector<Shape> list = shapes(quick, random);
  double worst = 0;
  int worst_duration = 0, worst_sample = 0;
  std::string worst_shape;
  long cubics = 0;
  for (int duration = kDurationMin; duration <= kDurationMax; ++duration) {
    for (const Shape &shape : list) {
      // the nudge moves the cubic by up to 8 LSB at the segment end, so it starts from a smaller one
      Cubic base = from_chebyshev(shape.cheb, duration, 0);
      Cubic inner = from_chebyshev(shape.cheb, duration, 16);
      const Cubic variants[3] = {base, worst_rounding(inner, 0.51), worst_rounding(inner, 0.49)};
      for (int v = 0; v < 3; ++v) {
        int sample = 0;
        double error = amplitude_error(variants[v], duration, &sample);
        ++cubics;
        if (!(error <= worst)) {
          worst = error;
          worst_duration = duration;
          worst_sample = sample;
          worst_shape = shape.name + (v == 0 ? "" : v == 1 ? ", words rounded up" : ", words rounded down");
        }
      }
    }
  }
  bool amplitude_ok = worst <= kAmplitudeTarget;
  std::printf("amplitude: durations %d to %d, %zu shapes, %ld cubics\n", kDurationMin, kDurationMax, list.size(),
              cubics);
  std::printf("amplitude: worst %.3f LSB (%s, duration %d, sample %d), target %.1f LSB: %s\n", worst,
              worst_shape.c_str(), worst_duration, worst_sample, kAmplitudeTarget, amplitude_ok ? "met" : "MISSED");

  // spurs
  size_t listed = 0;
  std::vector<uint64_t> ftws = spur_ftws(quick, random, &listed);
  std::uniform_int_distribution<uint32_t> phase(0, 0xffffffffu);
  // the special tones repeat a short pattern, so their spurs depend on the start phase
  const size_t special = 30;
  const uint32_t phases[] = {0, 0x10000000, 0x15555555, 0x20000000, 0x2aaaaaaa, 0x40000000};
  std::vector<std::pair<SpurResult, uint64_t>> results;
  long measured = 0;
  for (size_t k = 0; k < ftws.size(); ++k) {
    SpurResult worst_phase = measure_spur(ftws[k], phase(random), 16);
    ++measured;
    for (int j = 0; j < 22 && k < special && !quick; ++j) {
      SpurResult result = measure_spur(ftws[k], j < 6 ? phases[j] : phase(random), 16);
      ++measured;
      if (!(result.level_db <= worst_phase.level_db)) worst_phase = result;
    }
    results.push_back({worst_phase, ftws[k]});
  }
  std::stable_sort(results.begin(), results.end(), [](const auto &x, const auto &y) {
    return !(x.first.level_db <= y.first.level_db);
  });
  SpurResult worst_spur = results.front().first;
  uint64_t worst_ftw = results.front().second;
  bool spur_ok = worst_spur.level_db <= kSpurTarget;
  std::printf("spurs: %zu tones (%zu listed, %zu random), %ld records of 65536 samples, 7-term Blackman-Harris, "
              "12 bins excluded\n",
              ftws.size(), listed, ftws.size() - listed, measured);
  std::printf("spurs: worst %.2f dB at ftw 0x%012" PRIx64 " (tone bin %ld, spur bin %ld), target %.0f dB: %s\n",
              worst_spur.level_db, worst_ftw, worst_spur.tone_bin, worst_spur.spur_bin, kSpurTarget,
              spur_ok ? "met" : "MISSED");

  for (const auto &entry : results) {
    size_t index = size_t(std::find(ftws.begin(), ftws.end(), entry.second) - ftws.begin());
    if (index < listed) continue;
    std::printf("spurs: worst random tone %.2f dB at ftw 0x%012" PRIx64 " (tone bin %ld, spur bin %ld)\n",
                entry.first.level_db, entry.second, entry.first.tone_bin, entry.first.spur_bin);
    break;
  }
  for (size_t k = 1; k < results.size() && k < (quick ? 1u : 5u); ++k)
    std::printf("spurs: next %.2f dB at ftw 0x%012" PRIx64 " (tone bin %ld, spur bin %ld)\n", results[k].first.level_db,
                results[k].second, results[k].first.tone_bin, results[k].first.spur_bin);

  // the phase step in play: the tones above from the first on, each on a
  // random tone engine with a random offset in both PHASE_STEP registers
  size_t stepped = quick ? 4 : 256;
  std::uniform_int_distribution<int> engine(0, kTones - 1);
  SpurResult worst_step;
  worst_step.level_db = -400;
  uint64_t worst_step_ftw = 0;
  uint32_t worst_offset = 0;
  int worst_engine = 0;
  bool all_shifted = true;
  for (size_t k = 0; k < stepped && k < ftws.size(); ++k) {
    int tone = engine(random);
    uint32_t offset = phase(random);
    bool shifted = false;
    SpurResult result = measure_spur_offset(ftws[k], phase(random), tone, offset, 16, &shifted);
    all_shifted = all_shifted && shifted;
    if (!(result.level_db <= worst_step.level_db)) {
      worst_step = result;
      worst_step_ftw = ftws[k];
      worst_offset = offset;
      worst_engine = tone;
    }
  }
  bool step_ok = worst_step.level_db <= kSpurTarget && all_shifted;
  std::printf("offsets: %zu tones on random tones 0 to 15, random PHASE_STEP_A = PHASE_STEP_B, codes 1 and 2 in "
              "turn, every record %s the tone moved by its offset\n",
              stepped, all_shifted ? "equal to" : "NOT equal to");
  std::printf("offsets: worst %.2f dB at ftw 0x%012" PRIx64 " (tone %d, offset 0x%08" PRIx32
              ", tone bin %ld, spur bin %ld), target %.0f dB: %s\n",
              worst_step.level_db, worst_step_ftw, worst_engine, worst_offset, worst_step.tone_bin, worst_step.spur_bin,
              kSpurTarget, step_ok ? "met" : "MISSED");

  return amplitude_ok && spur_ok && step_ok ? 0 : 1;
}
