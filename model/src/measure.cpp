// FFT, window and the two precision measurements
#include "amber_model.h"

#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <stdexcept>

namespace amber {

void fft(std::vector<double> &re, std::vector<double> &im) {
  size_t size = re.size();
  if (size == 0 || (size & (size - 1)) || im.size() != size) throw std::invalid_argument("fft size");

  // bit reversal
  for (size_t i = 1, j = 0; i < size; ++i) {
    size_t bit = size >> 1;
    for (; j & bit; bit >>= 1) j ^= bit;
    j ^= bit;
    if (i < j) {
      std::swap(re[i], re[j]);
      std::swap(im[i], im[j]);
    }
  }

  // butterflies, twiddles taken directly to keep the error flat across stages
  const double pi = std::acos(-1.0);
  std::vector<double> cos_table(size / 2), sin_table(size / 2);
  for (size_t k = 0; k < size / 2; ++k) {
    cos_table[k] = std::cos(2 * pi * double(k) / double(size));
    sin_table[k] = -std::sin(2 * pi * double(k) / double(size));
  }
  for (size_t length = 2; length <= size; length <<= 1) {
    size_t half = length / 2;
    size_t stride = size / length;
    for (size_t base = 0; base < size; base += length) {
      for (size_t k = 0; k < half; ++k) {
        double wr = cos_table[k * stride], wi = sin_table[k * stride];
        size_t a = base + k, b = a + half;
        double tr = re[b] * wr - im[b] * wi;
        double ti = re[b] * wi + im[b] * wr;
        re[b] = re[a] - tr;
        im[b] = im[a] - ti;
        re[a] += tr;
        im[a] += ti;
      }
    }
  }
}

std::vector<double> blackman_harris7(size_t size) {
  static const double a[7] = {0.27105140069342, 0.43329793923448, 0.21812299954311, 0.06592544638803,
                              0.01081174209837, 0.00077658482522, 0.00001388721735};
  const double pi = std::acos(-1.0);
  std::vector<double> window(size);
  for (size_t n = 0; n < size; ++n) {
    double sum = 0, sign = 1;
    for (int k = 0; k < 7; ++k, sign = -sign) sum += sign * a[k] * std::cos(2 * pi * k * double(n) / double(size));
    window[n] = sum;
  }
  return window;
}

double amplitude_error(const Cubic &cubic, int duration, int *worst_sample) {
  Segment segment;
  if (!encode_cubic(cubic, duration, 0, &segment)) return INFINITY;
  Spline spline;
  spline.load(segment);
  double worst = 0;
  if (worst_sample) *worst_sample = 0;
  for (int n = 0; n < duration; ++n) {
    double error = std::fabs(double(spline.amplitude()) - cubic.at(n)) / 4;
    if (error > worst) {
      worst = error;
      if (worst_sample) *worst_sample = n;
    }
    spline.step();
  }
  return worst;
}

// one tone at A = 131071 through the datapath
static std::vector<IonSample> tone_record(uint64_t ftw, uint32_t start_phase, size_t size) {
  std::vector<IonSample> record(size);
  Conditioning unity;
  int32_t amplitude = apply_envelope(131071, kEnvelopeUnity);
  uint64_t phase = (uint64_t(start_phase) << 16) & kPhaseMask;
  for (size_t n = 0; n < size; ++n) {
    record[n] = condition(mix(amplitude, sincos_phase(phase), 0, SinCos{0, 0}), unity);
    phase = phase_step(phase, ftw, 0, 0);
  }
  return record;
}

static SpurResult record_spur(const std::vector<IonSample> &record, uint64_t ftw, int log2_size) {
  size_t size = record.size();
  std::vector<double> re(size), im(size);
  std::vector<double> window = blackman_harris7(size);
  for (size_t n = 0; n < size; ++n) {
    re[n] = record[n].i * window[n];
    im[n] = record[n].q * window[n];
  }
  fft(re, im);

  // tone bin from the ftw, spur outside 12 bins of it
  long bins = long(size);
  double position = std::ldexp(double(ftw & kPhaseMask), log2_size - 48);
  long tone = long(std::llround(position)) % bins;
  double peak = 0, spur = 0;
  long spur_bin = 0;
  for (long k = 0; k < bins; ++k) {
    double power = re[size_t(k)] * re[size_t(k)] + im[size_t(k)] * im[size_t(k)];
    long distance = std::labs(k - tone);
    distance = std::min(distance, bins - distance);
    if (distance <= 12) {
      peak = std::max(peak, power);
    } else if (power > spur) {
      spur = power;
      spur_bin = k;
    }
  }
  SpurResult result;
  result.tone_bin = tone;
  result.spur_bin = spur_bin;
  result.level_db = spur > 0 ? 10 * std::log10(spur / peak) : -400;
  return result;
}

SpurResult measure_spur(uint64_t ftw, uint32_t start_phase, int log2_size) {
  return record_spur(tone_record(ftw, start_phase, size_t(1) << log2_size), ftw, log2_size);
}

SpurResult measure_spur_offset(uint64_t ftw, uint32_t start_phase, int tone, uint32_t offset, int log2_size,
                               bool *shifted) {
  size_t size = size_t(1) << log2_size;
  Controller model;
  ToneRegisters regs;
  regs.next_ftw = ftw & kPhaseMask;
  regs.start_phase = start_phase;
  model.write_tone(tone, regs);
  Update update;
  update.fields = kFieldFtw | kFieldAsap;
  model.submit_update(update);
  for (int s = 0; s < 2 * kUpdateLead; ++s) model.step();
  model.write_phase_step(tone, 0, offset);
  model.write_phase_step(tone, 1, offset);

  // full-scale segments of the longest duration, codes 1 and 2 in turn
  const int duration = 2047;
  GateEntry gate;
  gate.duration = uint32_t(size);
  gate.first[size_t(tone)] = 0;
  gate.count[size_t(tone)] = uint32_t((size + duration - 1) / duration);
  for (uint32_t k = 0; k < gate.count[size_t(tone)]; ++k) {
    Segment segment;
    encode_cubic(Cubic{131071, 0, 0, 0}, duration, k % 2 ? kCodeOffsetB : kCodeOffsetA, &segment);
    model.write_segment(k, pack_segment(segment));
  }
  model.write_gate(0, gate);
  model.write_sequence(0, SequenceEntry{0, false, 0, true});
  model.arm(false);
  model.start_trigger();

  std::vector<IonSample> record(size);
  for (size_t n = 0; n < size; ++n) record[n] = model.step().ion[size_t(tone / 2)];
  std::vector<IonSample> moved = tone_record(ftw, start_phase + offset, size);
  *shifted = true;
  for (size_t n = 0; n < size; ++n) *shifted = *shifted && record[n].i == moved[n].i && record[n].q == moved[n].q;
  return record_spur(record, ftw, log2_size);
}

}  // namespace amber
