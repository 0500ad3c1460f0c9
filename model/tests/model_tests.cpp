// Unit tests of the reference model
#include "amber_case.h"
#include "amber_model.h"

#include <cmath>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <functional>
#include <sstream>
#include <string>
#include <vector>

using namespace amber;

namespace {

// runner
struct Test {
  const char *name;
  std::function<void()> body;
};

std::vector<Test> &registry() {
  static std::vector<Test> tests;
  return tests;
}

struct Register {
  Register(const char *name, std::function<void()> body) { registry().push_back({name, body}); }
};

int failures = 0;
std::string table_dir;

#define TEST(name)                                 \
  void test_##name();                              \
  Register register_##name(#name, test_##name);    \
  void test_##name()

#define CHECK(condition, ...)                                              \
  do {                                                                     \
    if (!(condition)) {                                                    \
      ++failures;                                                          \
      std::printf("  %s:%d: %s: ", __FILE__, __LINE__, #condition);        \
      std::printf(__VA_ARGS__);                                            \
      std::printf("\n");                                                   \
      return;                                                              \
    }                                                                      \
  } while (0)

// helpers
std::string write_temp(const std::string &name, const std::string &text) {
  std::string path = "/tmp/amber_model_test_" + name + ".case";
  std::ofstream out(path);
  out << text;
  return path;
}

Segment constant_segment(int duration, double level, int flags = 0) {
  Segment segment;
  encode_cubic(Cubic{level, 0, 0, 0}, duration, flags, &segment);
  return segment;
}

// sin and cos
TEST(sincos_all_inputs) {
  const double pi = std::acos(-1.0);
  double worst = 0;
  for (uint32_t theta = 0; theta < (1u << 20); ++theta) {
    if ((theta >> 18) == 0) {
      // quadrant 0 gives su and cu directly
      SinCos v = sincos_index(theta);
      CHECK(v.sin >= 0 && v.sin <= 131071 && v.cos >= 0 && v.cos <= 131071, "theta %u su %d cu %d", theta, v.sin,
            v.cos);
    }
    SinCos v = sincos_index(theta);
    double angle = double(theta) * 2 * pi / double(1u << 20);
    worst = std::max(worst, std::fabs(v.sin - 131071 * std::sin(angle)));
    worst = std::max(worst, std::fabs(v.cos - 131071 * std::cos(angle)));
  }
  std::printf("  sin/cos worst error %.3f LSB over 2^20 angles\n", worst);
  CHECK(worst <= 1.1, "worst %.3f", worst);
}

TEST(table_values) {
  const SinTables &t = sin_tables();
  CHECK(t.quarter[0] == 0x65 && t.quarter[1023] == 0x1ffff, "%x %x", t.quarter[0], t.quarter[1023]);
  CHECK(t.slope[1023] == 0x1921f && t.slope[0] == 0x4f, "%x %x", t.slope[1023], t.slope[0]);
  for (int a = 0; a < kTableSize; ++a) CHECK(t.quarter[a] < (1u << 17) && t.slope[a] < (1u << 17), "a %d", a);
}

TEST(committed_tables) {
  CHECK(!table_dir.empty(), "no --tables DIR given, the committed tables were not checked");
  const char *names[2] = {"sin_quarter.mem", "sin_slope.mem"};
  const std::array<uint32_t, kTableSize> *tables[2] = {&sin_tables().quarter, &sin_tables().slope};
  for (int k = 0; k < 2; ++k) {
    std::ifstream in(table_dir + "/" + names[k], std::ios::binary);
    CHECK(in.good(), "cannot read %s/%s", table_dir.c_str(), names[k]);
    std::stringstream text;
    text << in.rdbuf();
    CHECK(text.str() == table_file_text(*tables[k]), "%s differs from the generator", names[k]);
  }
}

// segments and splines
TEST(segment_packing) {
  Segment segment{5, 1424, -1, -(int64_t(1) << 35), (int64_t(1) << 35) - 1, 12345};
  SegmentWords words = pack_segment(segment);
  Segment back = unpack_segment(words);
  CHECK(back.flags == 5 && back.duration == 1424 && back.y0 == -1 && back.d1 == segment.d1 && back.d2 == segment.d2 &&
            back.d3 == 12345,
        "round trip");
  CHECK(words.word[0] == ((5ull << 32) | (1424ull << 21) | 0x1fffff), "word 0 %llx", (unsigned long long)words.word[0]);
  Segment wide;
  CHECK(!encode_cubic(Cubic{200000, 0, 0, 0}, 32, 0, &wide), "y0 out of range was accepted");
}

TEST(encoder_against_double) {
  // error bound of the specification, per sample
  auto bound = [](double m) {
    return 0.5 + 1.0 / 16 + m / (1 << 19) + m * (m - 1) / 2 / (1 << 22) + m * (m - 1) * (m - 2) / 6 / (1 << 26);
  };
  const Cubic cubics[] = {
      {0, 0, 0, 0},
      {-131072, 262143.0 / 31, 0, 0},
      {1000.25, -3.5, 0.125, -0.001},
      {0, 24575.0, -1536.0, 32.0},
      {-50000.7, 310.0, -0.62, 0.00027},
  };
  for (const Cubic &cubic : cubics) {
    for (int duration : {32, 100, 1424}) {
      Segment segment;
      if (!encode_cubic(cubic, duration, 0, &segment)) continue;
      Spline spline;
      spline.load(segment);
      for (int n = 0; n < duration; ++n) {
        double ideal = cubic.at(n);
        if (std::fabs(ideal) > 131000) break;
        double error = std::fabs(spline.amplitude() - ideal);
        CHECK(error <= bound(n) + 1e-9, "duration %d n %d error %.4f bound %.4f", duration, n, error, bound(n));
        spline.step();
      }
    }
  }
}

TEST(envelope_and_mixer) {
  CHECK(envelope_at(-1) == 131072 && envelope_at(0) == 131072 && envelope_at(8) == 65536 && envelope_at(16) == 0 &&
            envelope_at(40) == 0,
        "envelope");
  CHECK(apply_envelope(-131072, 65536) == -65536, "envelope product");
  IonSample m = mix(131071, SinCos{0, 131071}, 131071, SinCos{0, 131071});
  CHECK(m.i == 131071 && m.q == 0, "saturation %d %d", m.i, m.q);
  IonSample out = condition(IonSample{131071, -131072}, Conditioning{});
  CHECK(out.i == 32767 && out.q == -32768, "unity %d %d", out.i, out.q);
  Conditioning cond;
  cond.skew = 1 << 16;
  cond.offset_q = -5;
  out = condition(IonSample{400, 0}, cond);
  CHECK(out.i == 100 && out.q == 95, "skew %d %d", out.i, out.q);
}

// drift accumulator past 2^36 samples
TEST(drift_past_36_bits) {
  const int64_t delta0 = -123456789012ll;
  const int32_t rate = -1987654321;
  const int64_t k = 1000;
  const uint64_t n0 = 5000;
  const uint64_t elapsed = (uint64_t(1) << 36) - uint64_t(k);

  auto closed_form = [&](uint64_t samples) {
    return int64_t(uint64_t(delta0) * 65536u + uint64_t(int64_t(rate)) * samples);
  };

  Controller model;
  ToneRegisters plus, minus;
  plus.sign = 1;
  minus.sign = 3;
  model.write_tone(0, plus);
  model.write_tone(1, minus);
  model.preload_drift(n0 + elapsed, closed_form(elapsed), rate);

  uint64_t phase_plus = model.phase(0), phase_minus = model.phase(1);
  for (int64_t j = 0; j < 2 * k; ++j) {
    uint64_t samples = elapsed + uint64_t(j);
    CHECK(model.delta() == closed_form(samples), "sample n0 + %llu", (unsigned long long)samples);
    __int128 exact = __int128(delta0) * 65536 + __int128(rate) * __int128(samples);
    uint64_t step = uint64_t(int64_t(exact >> 16));
    phase_plus = (phase_plus + step) & kPhaseMask;
    phase_minus = (phase_minus - step) & kPhaseMask;
    model.step();
    CHECK(model.phase(0) == phase_plus && model.phase(1) == phase_minus, "phase at n0 + %llu",
          (unsigned long long)(samples + 1));
  }

  // a 36-bit (n - n0) operand gives the wrong drift after the wrap
  uint64_t after = (uint64_t(1) << 36) + 10;
  int64_t wrapped = int64_t(uint64_t(delta0) * 65536u + uint64_t(int64_t(rate)) * (after & ((uint64_t(1) << 36) - 1)));
  CHECK(wrapped != closed_form(after), "the 36-bit product does not wrap");
  CHECK(closed_form(after) - wrapped == int64_t(uint64_t(int64_t(rate)) << 36), "wrap step");
}

// update queue
Update timed(uint64_t time, int fields = kFieldFtw) {
  Update update;
  update.time = time;
  update.fields = fields;
  return update;
}

TEST(update_lead) {
  UpdateQueue queue;
  CHECK(queue.submit(timed(900), 1000) == kStatusTooLate, "past");
  CHECK(queue.submit(timed(1063), 1000) == kStatusTooLate, "too close");
  CHECK(queue.submit(timed(1064), 1000) == kStatusAccepted, "lead");
  Update asap = timed(0, kFieldAsap | kFieldRate);
  CHECK(queue.submit(asap, 5000) == kStatusAccepted && queue.entries()[1].time == 5064, "asap");
}

TEST(update_spacing) {
  UpdateQueue queue;
  CHECK(queue.submit(timed(1000), 0) == kStatusAccepted, "first");
  CHECK(queue.submit(timed(2000), 0) == kStatusAccepted, "second");
  CHECK(queue.submit(timed(1031), 0) == kStatusSpacing, "after the earlier neighbour");
  CHECK(queue.submit(timed(1969), 0) == kStatusSpacing, "before the later neighbour");
  CHECK(queue.submit(timed(969), 0) == kStatusSpacing, "before the head");
  CHECK(queue.submit(timed(1032), 0) == kStatusAccepted, "exact spacing after");
  CHECK(queue.submit(timed(1968), 0) == kStatusAccepted, "exact spacing before");
  CHECK(queue.size() == 4, "size %d", queue.size());
}

TEST(update_queue_full) {
  UpdateQueue queue;
  for (int k = 0; k < kUpdateQueueDepth; ++k)
    CHECK(queue.submit(timed(1000 + 100 * uint64_t(k)), 0) == kStatusAccepted, "entry %d", k);
  CHECK(queue.submit(timed(5000), 0) == kStatusQueueFull, "ninth");
  CHECK(queue.submit(timed(1010), 0) == kStatusSpacing, "spacing comes before full");
  CHECK(queue.submit(timed(10), 0) == kStatusTooLate, "lead comes first");
  Update due;
  CHECK(queue.pop_due(1000, &due) && due.time == 1000, "pop");
  CHECK(queue.submit(timed(5000), 0) == kStatusAccepted, "room again");
}

TEST(update_earlier_after_later) {
  Controller model;
  auto set_ftw = [&](uint64_t ftw) {
    for (int t = 0; t < kTones; ++t) {
      ToneRegisters regs;
      regs.next_ftw = ftw + uint64_t(t);
      model.write_tone(t, regs);
    }
  };
  set_ftw(0x1000);
  Update later = timed(2000, kFieldFtw | kFieldRate);
  later.rate = 7;
  CHECK(model.submit_update(later) == kStatusAccepted, "later");
  for (int s = 0; s < 100; ++s) model.step();
  set_ftw(0x2000);
  Update earlier = timed(1000, kFieldFtw | kFieldDelta0);
  earlier.delta0 = -3;
  CHECK(model.submit_update(earlier) == kStatusAccepted, "earlier");
  set_ftw(0x3000);

  while (model.frame_time() < 1000) {
    model.step();
    if (model.frame_time() <= 1000) CHECK(model.ftw(5) == 0, "committed early at %llu", (unsigned long long)model.frame_time());
  }
  model.step();
  CHECK(model.ftw(5) == 0x2005 && model.delta() == -3 * 65536 && model.rate() == 0, "earlier values");
  while (model.frame_time() < 2000) model.step();
  CHECK(model.ftw(5) == 0x2005, "later committed early");
  model.step();
  CHECK(model.ftw(5) == 0x1005 && model.rate() == 7 && model.delta() == -3 * 65536 + 7, "later values");
}

// sequencing
struct Bench {
  Controller model;
  std::vector<SampleOut> out;

  Bench() {
    for (int t = 0; t < kTones; ++t) model.write_tone(t, ToneRegisters());
  }
  void segment(uint32_t address, const Segment &segment) { model.write_segment(address, pack_segment(segment)); }
  void run(int samples) {
    for (int s = 0; s < samples; ++s) out.push_back(model.step());
  }
  int32_t amp(int64_t s, int ion) const { return out[size_t(s)].ion[size_t(ion)].i; }
};

TEST(hold_and_cut) {
  Bench b;
  // tone 0: two segments of 32, then hold; tone 2: 3 × 40 cut at 100;
  // tone 4: 5 × 50, only two start; tone 6: duration 10 plays 32; tone 8: flags 5 silent
  b.segment(0, constant_segment(32, 4000));
  b.segment(1, constant_segment(32, 8000));
  for (uint32_t a = 10; a < 13; ++a) b.segment(a, constant_segment(40, 4000));
  for (uint32_t a = 20; a < 25; ++a) b.segment(a, constant_segment(50, 4000));
  b.segment(30, constant_segment(10, 4000));
  b.segment(31, constant_segment(32, 8000));
  b.segment(40, constant_segment(40, 4000, 5));
  b.segment(41, constant_segment(40, 8000));

  GateEntry gate;
  gate.duration = 100;
  gate.first[0] = 0, gate.count[0] = 2;
  gate.first[2] = 10, gate.count[2] = 3;
  gate.first[4] = 20, gate.count[4] = 5;
  gate.first[6] = 30, gate.count[6] = 2;
  gate.first[8] = 40, gate.count[8] = 2;
  b.model.write_gate(3, gate);
  b.model.write_sequence(0, SequenceEntry{3, true, 0, true});
  b.model.arm(false);
  b.model.start_trigger();
  b.run(120);

  CHECK(b.out[0].frame_start && b.out[0].gate_active && !b.out[1].frame_start, "flags at 0");
  CHECK(b.out[99].gate_active && !b.out[100].gate_active, "gate end");
  CHECK(b.amp(0, 0) == 1000 && b.amp(31, 0) == 1000 && b.amp(32, 0) == 2000 && b.amp(63, 0) == 2000, "tone 0 play");
  CHECK(b.amp(64, 0) == 0 && b.amp(99, 0) == 0, "tone 0 hold");
  CHECK(b.amp(80, 1) == 1000 && b.amp(99, 1) == 1000 && b.amp(100, 1) == 0, "tone 2 cut");
  CHECK(b.amp(99, 2) == 1000, "tone 4");
  CHECK(b.amp(31, 3) == 1000 && b.amp(32, 3) == 2000, "tone 6 clamp");
  CHECK(b.amp(0, 4) == 0 && b.amp(39, 4) == 0 && b.amp(40, 4) == 2000, "tone 8 silent");
  CHECK(b.model.cut_flags() == (1u << 2), "cut flags %x", b.model.cut_flags());
  CHECK(b.model.segment_error_flags() == ((1u << 6) | (1u << 8)), "segment errors %x", b.model.segment_error_flags());
  CHECK(!b.model.armed() && !b.model.playing(), "idle after the last entry");
}

TEST(underrun_ramp_ends_gate) {
  Bench b;
  // tone 0 needs its second segment at 64 after the disarm, tone 2 plays on
  b.segment(0, constant_segment(64, 4000));
  b.segment(1, constant_segment(64, 8000));
  b.segment(10, constant_segment(200, 4000));
  GateEntry gate;
  gate.duration = 200;
  gate.first[0] = 0, gate.count[0] = 2;
  gate.first[2] = 10, gate.count[2] = 1;
  b.model.write_gate(0, gate);
  b.model.write_sequence(0, SequenceEntry{0, false, 0, true});
  b.model.arm(false);
  b.model.start_trigger();
  b.run(40);
  b.model.disarm();
  b.run(160);

  CHECK(b.amp(63, 0) == 1000 && b.amp(64, 0) == 0 && b.amp(150, 0) == 0, "tone 0 holds zero from its underrun");
  CHECK(b.model.underrun_flags() == 1u, "underrun flags %x", b.model.underrun_flags());
  CHECK(b.amp(64, 1) == 1000 && b.amp(65, 1) == 1000 && b.amp(66, 1) == 938, "ramp starts after the underrun");
  CHECK(b.amp(80, 1) == 63 && b.amp(81, 1) == 0, "ramp reaches zero");
  CHECK(b.out[80].gate_active && !b.out[81].gate_active && !b.model.playing(), "gate ends at zero");
  CHECK(!b.out[81].lost, "an underrun does not lose the frame");
}

TEST(wait_trigger_and_repeat) {
  Bench b;
  b.segment(0, constant_segment(32, 4000));
  GateEntry gate;
  gate.duration = 40;
  gate.first[0] = 0, gate.count[0] = 1;
  b.model.write_gate(0, gate);
  b.model.write_sequence(0, SequenceEntry{0, false, 0, false});
  b.model.write_sequence(1, SequenceEntry{0, true, 2, true});
  b.model.arm(true);
  b.model.start_trigger();
  b.run(100);
  CHECK(b.model.waiting() && !b.out[40].gate_active && b.amp(45, 0) == 0, "waiting");
  b.model.trigger(1);
  b.run(10);
  CHECK(b.model.waiting(), "wrong trigger started the gate");
  b.model.trigger(2);
  b.run(50);
  CHECK(b.out[110].gate_active && b.amp(110, 0) == 1000 && !b.out[150].gate_active, "gate after the trigger");
  CHECK(b.model.armed() && !b.model.playing(), "repeat re-arms");
  b.model.start_trigger();
  b.run(1);
  CHECK(b.out[160].frame_start && b.model.frame_time() == 1 && b.model.frames_started() == 2, "second frame");
}

TEST(arm_refused_until_the_sequence_ends) {
  Bench b;
  b.segment(0, constant_segment(50, 4000));
  b.segment(1, constant_segment(50, 4000));
  GateEntry gate;
  gate.duration = 100;
  gate.first[0] = 0, gate.count[0] = 2;
  b.model.write_gate(0, gate);
  b.model.write_sequence(0, SequenceEntry{0, false, 0, true});
  CHECK(b.model.arm(false) && !b.model.arm(true), "second arm while armed");
  b.model.start_trigger();
  b.run(30);
  CHECK(!b.model.arm(false) && b.model.arms_refused() == 2, "arm while playing");
  b.run(100);
  CHECK(b.out[99].gate_active && !b.out[100].gate_active && b.amp(60, 0) == 1000, "frame plays on");
  CHECK(!b.model.arm_locked() && b.model.arm(true), "arm after the end");
  b.model.start_trigger();
  b.run(150);
  CHECK(b.model.armed() && !b.model.playing() && !b.model.arm(false), "armed again by repeat");
  b.model.disarm();
  CHECK(b.model.arm(false) && b.model.arms_refused() == 3, "arm after the disarm");
}

TEST(ramp_end_leaves_repeat_unarmed) {
  Bench b;
  b.segment(0, constant_segment(100, 4000));
  b.segment(1, constant_segment(100, 4000));
  GateEntry gate;
  gate.duration = 200;
  gate.first[0] = 0, gate.count[0] = 2;
  b.model.write_gate(0, gate);
  b.model.write_sequence(0, SequenceEntry{0, false, 0, true});

  // a disarm underruns the second segment, the ramp ends the frame
  b.model.arm(true);
  b.model.start_trigger();
  b.run(50);
  b.model.disarm();
  b.run(200);
  CHECK(b.amp(99, 0) == 1000 && b.amp(100, 0) == 0, "underrun at %d, %d", b.amp(99, 0), b.amp(100, 0));
  CHECK(b.out[116].gate_active && !b.out[117].gate_active, "the ramp ends the frame");
  CHECK(!b.model.armed() && !b.model.arm_locked(), "no pass after the disarm");
  b.model.start_trigger();
  b.run(1);
  CHECK(!b.out[250].frame_start && b.model.triggers_refused() == 1, "start refused");

  // an abort ends the repeating frame at the ramp's zero
  CHECK(b.model.arm(true), "arm");
  b.model.start_trigger();
  b.run(20);
  b.model.abort();
  b.run(40);
  CHECK(!b.model.playing() && !b.model.armed() && !b.model.arm_locked(), "unarmed after the ramp");
  b.model.start_trigger();
  b.run(1);
  CHECK(b.model.triggers_refused() == 2 && b.model.frames_started() == 2, "start refused after the abort");
}

TEST(sram_reset_empties_caches) {
  for (bool late : {false, true}) {
    Bench b;
    // tone 0 needs a segment at 64, tone 2 at 70 inside the ramp, tone 4 at 100 after its zero
    b.segment(0, constant_segment(64, 4000));
    b.segment(1, constant_segment(64, 8000));
    b.segment(10, constant_segment(70, 4000));
    b.segment(11, constant_segment(70, 8000));
    b.segment(20, constant_segment(100, 4000));
    b.segment(21, constant_segment(100, 8000));
    GateEntry gate;
    gate.duration = 300;
    gate.first[0] = 0, gate.count[0] = 2;
    gate.first[2] = 10, gate.count[2] = 2;
    gate.first[4] = 20, gate.count[4] = 2;
    b.model.write_gate(0, gate);
    b.model.write_sequence(0, SequenceEntry{0, false, 0, true});
    b.model.arm(false);
    b.model.start_trigger();
    b.run(64);
    b.model.sram_reset(late);
    b.run(40);

    CHECK(!b.out[63].lost && b.out[64].lost, "lost from step 0");
    CHECK(b.amp(64, 1) == 1000 && b.amp(66, 1) < 1000 && b.amp(70, 1) == 0, "ramp from 64, tone 2 underruns at 70");
    CHECK(b.out[79].gate_active && !b.out[80].gate_active && !b.model.playing(), "the zero ends the gate");
    if (late) {
      CHECK(b.amp(64, 0) == 2000 && b.amp(65, 0) > 0, "tone 0 still loads at 64");
      CHECK(b.model.underrun_flags() == (1u << 2), "underrun flags %x", b.model.underrun_flags());
    } else {
      CHECK(b.amp(64, 0) == 0, "tone 0 underruns at 64");
      CHECK(b.model.underrun_flags() == ((1u << 0) | (1u << 2)), "underrun flags %x", b.model.underrun_flags());
    }
  }

  // a gate due in step 0 keeps its descriptor, one due later has none
  for (int boundary : {64, 66}) {
    Bench b;
    b.segment(0, constant_segment(200, 4000));
    GateEntry gate;
    gate.duration = uint32_t(boundary);
    gate.first[6] = 0, gate.count[6] = 1;
    b.model.write_gate(0, gate);
    b.model.write_sequence(0, SequenceEntry{0, false, 0, false});
    b.model.write_sequence(1, SequenceEntry{0, false, 0, true});
    b.model.arm(false);
    b.model.start_trigger();
    b.run(64);
    b.model.sram_reset(true);
    b.run(40);
    if (boundary == 64) {
      CHECK(b.amp(64, 3) == 1000 && b.out[79].gate_active && !b.out[80].gate_active, "second gate to the zero");
      CHECK(b.model.underrun_flags() == 0, "underrun flags %x", b.model.underrun_flags());
    } else {
      CHECK(b.out[65].gate_active && !b.out[66].gate_active, "no descriptor at 66");
      CHECK(b.model.underrun_flags() == 0xffffu, "underrun flags %x", b.model.underrun_flags());
    }
  }
}

// phase step
TEST(phase_step_arithmetic) {
  const uint64_t turn = uint64_t(1) << 48;
  CHECK(offset_phase(turn - 1, 1) == 0xffff, "wrap from 2^48 - 1: %llx", (unsigned long long)offset_phase(turn - 1, 1));
  CHECK(offset_phase(turn - 0x10000, 1) == 0, "wrap to zero");
  CHECK(offset_phase(0x1234, 0xffffffffu) == turn - 0x10000 + 0x1234, "minus one");
  CHECK(offset_phase(0, 0xc0000000u) == turn - (turn >> 2), "minus a quarter turn");

  // Half a turn moves only the quadrant by two, so sin and cos change sign
  // exactly, and minus a quarter turn moves it back by one.
  uint64_t phase = 0x5deece66d;
  for (int k = 0; k < 20000; ++k) {
    phase = (phase * 6364136223846793005ull + 1442695040888963407ull) & kPhaseMask;
    SinCos plain = sincos_phase(phase);
    SinCos half = sincos_phase(offset_phase(phase, 0x80000000u));
    SinCos back = sincos_phase(offset_phase(phase, 0xc0000000u));
    CHECK(half.sin == -plain.sin && half.cos == -plain.cos, "half a turn at %llx", (unsigned long long)phase);
    CHECK(back.sin == -plain.cos && back.cos == plain.sin, "minus a quarter turn at %llx", (unsigned long long)phase);
  }
}

// Ion i plays tone 2i alone, so every output sample follows from one angle.
struct StepBench : Bench {
  std::vector<std::array<uint32_t, kTones>> offsets;
  std::vector<std::array<uint64_t, kTones>> thetas;

  void set_ftw(int tone, uint64_t ftw, uint32_t start_phase) {
    ToneRegisters regs;
    regs.next_ftw = ftw;
    regs.start_phase = start_phase;
    model.write_tone(tone, regs);
  }
  void commit_ftw() {
    Update update;
    update.fields = kFieldFtw | kFieldAsap;
    model.submit_update(update);
    for (int s = 0; s < 2 * kUpdateLead; ++s) model.step();
  }
  void run(int samples) {
    for (int s = 0; s < samples; ++s) {
      out.push_back(model.step());
      std::array<uint32_t, kTones> offset{};
      std::array<uint64_t, kTones> theta{};
      for (int t = 0; t < kTones; ++t) offset[t] = model.offset(t), theta[t] = model.theta(t);
      offsets.push_back(offset);
      thetas.push_back(theta);
    }
  }
  // sample s of ion tone / 2 as the arithmetic gives it
  bool matches(int64_t s, int tone, int32_t amplitude, uint64_t phase, uint32_t offset) const {
    uint64_t theta = (phase + (uint64_t(offset) << 16)) & kPhaseMask;
    IonSample expected = condition(mix(amplitude, sincos_phase(theta), 0, SinCos{0, 0}), Conditioning());
    const IonSample &got = out[size_t(s)].ion[size_t(tone / 2)];
    return got.i == expected.i && got.q == expected.q && offsets[size_t(s)][size_t(tone)] == offset &&
           thetas[size_t(s)][size_t(tone)] == theta;
  }
};

TEST(phase_step_in_play) {
  StepBench b;
  const uint64_t ftw[4] = {0x7fff, 0x123456789ab, 0x800000000001, 0xfedcba987};
  const uint32_t start[4] = {0xffffffffu, 0x40000000u, 0x12345678u, 0};
  for (int t = 0; t < kTones; t += 2) b.set_ftw(t, ftw[t / 2 % 4], start[t / 2 % 4]);
  b.commit_ftw();

  // tone 0: code 1 with A = 1, its phase passing 2^48 - 1 at sample 2, then holding
  // tone 2: code 1, A half a turn; tone 4: code 1, A = -1
  // tone 6: code 2, B = -2^30; tone 8: code 0 with A and B set
  // tone 10: code 2 of duration 10 clamped to 32, then code 0 cut at the gate end
  // tone 12: code 1 of 80 cut at the gate end of 60
  // tone 14: code 5 silent, then code 1 clamped to 32 and cut
  const uint32_t a[8] = {1, 0x80000000u, 0xffffffffu, 0x11111111u, 0x22222222u, 0x33333333u, 0x44444444u, 0x55555555u};
  const uint32_t bstep[8] = {7, 0, 0, 0xc0000000u, 0x66666666u, 0x77777777u, 0x88888888u, 0x99999999u};
  for (int t = 0; t < kTones; t += 2) {
    CHECK(b.model.write_phase_step(t, 0, a[t / 2]) && b.model.write_phase_step(t, 1, bstep[t / 2]), "tone %d", t);
  }
  b.segment(0, constant_segment(40, 30000, kCodeOffsetA));
  b.segment(2, constant_segment(60, -25000, kCodeOffsetA));
  b.segment(4, constant_segment(60, 20000, kCodeOffsetA));
  b.segment(6, constant_segment(60, 15000, kCodeOffsetB));
  b.segment(8, constant_segment(60, 10000, kCodeFramePhase));
  b.segment(10, constant_segment(10, 5000, kCodeOffsetB));
  b.segment(11, constant_segment(28, 6000, kCodeFramePhase));
  b.segment(12, constant_segment(80, 7000, kCodeOffsetA));
  b.segment(14, constant_segment(32, 8000, 5));
  b.segment(15, constant_segment(28, 9000, kCodeOffsetA));
  GateEntry gate;
  gate.duration = 60;
  const uint32_t first[8] = {0, 2, 4, 6, 8, 10, 12, 14};
  const uint32_t count[8] = {1, 1, 1, 1, 1, 2, 1, 2};
  for (int t = 0; t < kTones; t += 2) gate.first[t] = first[t / 2], gate.count[t] = count[t / 2];
  b.model.write_gate(0, gate);
  b.model.write_sequence(0, SequenceEntry{0, false, 0, true});
  CHECK(b.model.arm(false), "arm");
  b.model.start_trigger();
  b.run(70);

  auto phase = [&](int tone, int64_t n) {
    return ((uint64_t(start[tone / 2 % 4]) << 16) + uint64_t(n) * ftw[tone / 2 % 4]) & kPhaseMask;
  };
  CHECK(phase(0, 2) == kPhaseMask - 1 && phase(0, 3) < 0x10000, "tone 0 passes 2^48 - 1");
  for (int64_t s = 0; s < 70; ++s) {
    bool gate_on = s < 60;
    CHECK(b.matches(s, 0, s < 40 ? 30000 : 0, phase(0, s), s < 40 ? 1 : 0), "tone 0 sample %lld", (long long)s);
    CHECK(b.matches(s, 2, gate_on ? -25000 : 0, phase(2, s), gate_on ? 0x80000000u : 0), "tone 2 sample %lld", (long long)s);
    CHECK(b.matches(s, 4, gate_on ? 20000 : 0, phase(4, s), gate_on ? 0xffffffffu : 0), "tone 4 sample %lld", (long long)s);
    CHECK(b.matches(s, 6, gate_on ? 15000 : 0, phase(6, s), gate_on ? 0xc0000000u : 0), "tone 6 sample %lld", (long long)s);
    CHECK(b.matches(s, 8, gate_on ? 10000 : 0, phase(8, s), 0), "tone 8 sample %lld", (long long)s);
    CHECK(b.matches(s, 10, s < 32 ? 5000 : gate_on ? 6000 : 0, phase(10, s), s < 32 ? 0x77777777u : 0),
          "tone 10 sample %lld", (long long)s);
    CHECK(b.matches(s, 12, gate_on ? 7000 : 0, phase(12, s), gate_on ? 0x44444444u : 0), "tone 12 sample %lld", (long long)s);
    CHECK(b.matches(s, 14, s >= 32 && gate_on ? 9000 : 0, phase(14, s), s >= 32 && gate_on ? 0x55555555u : 0),
          "tone 14 sample %lld", (long long)s);
  }
  // the odd tones hold through the whole gate
  for (int t = 1; t < kTones; t += 2) CHECK(b.offsets[10][size_t(t)] == 0, "holding tone %d", t);
  CHECK(b.model.cut_flags() == ((1u << 10) | (1u << 12) | (1u << 14)), "cut flags %x", b.model.cut_flags());
  CHECK(b.model.segment_error_flags() == ((1u << 10) | (1u << 14)), "segment errors %x", b.model.segment_error_flags());
}

TEST(phase_step_bad_codes) {
  for (int code = 0; code < 16; ++code) {
    StepBench b;
    b.model.write_phase_step(0, 0, 0x40000000u);
    b.model.write_phase_step(0, 1, 0x20000000u);
    b.segment(0, constant_segment(40, 12000, code));
    GateEntry gate;
    gate.duration = 40;
    gate.first[0] = 0, gate.count[0] = 1;
    b.model.write_gate(0, gate);
    b.model.write_sequence(0, SequenceEntry{0, false, 0, true});
    b.model.arm(false);
    b.model.start_trigger();
    b.run(40);
    bool plays = code <= 2;
    uint32_t offset = code == 1 ? 0x40000000u : code == 2 ? 0x20000000u : 0;
    for (int64_t s = 0; s < 40; ++s)
      CHECK(b.matches(s, 0, plays ? 12000 : 0, 0, offset), "code %d sample %lld", code, (long long)s);
    CHECK(b.model.segment_error_flags() == (plays ? 0u : 1u), "code %d error flags %x", code,
          b.model.segment_error_flags());
  }
}

TEST(phase_step_write_rule) {
  StepBench b;
  b.segment(0, constant_segment(50, 20000, kCodeOffsetA));
  b.segment(1, constant_segment(50, 20000, kCodeOffsetB));
  GateEntry gate;
  gate.duration = 100;
  gate.first[0] = 0, gate.count[0] = 2;
  b.model.write_gate(0, gate);
  b.model.write_sequence(0, SequenceEntry{0, false, 0, true});
  auto steps = [&](uint32_t a, uint32_t bvalue) {
    return b.model.phase_steps(0).a == a && b.model.phase_steps(0).b == bvalue;
  };

  CHECK(b.model.write_phase_step(0, 0, 0x80000000u) && b.model.write_phase_step(0, 1, 0x40000000u) &&
            steps(0x80000000u, 0x40000000u),
        "idle write");
  CHECK(b.model.arm(false) && !b.model.write_phase_step(0, 0, 1) && steps(0x80000000u, 0x40000000u), "armed");
  b.model.start_trigger();
  b.run(30);
  CHECK(!b.model.write_phase_step(0, 1, 2) && steps(0x80000000u, 0x40000000u), "playing");
  b.run(70);
  CHECK(b.offsets[49][0] == 0x80000000u && b.offsets[50][0] == 0x40000000u, "offsets in play");
  CHECK(!b.model.playing() && b.model.write_phase_step(0, 1, 3) && steps(0x80000000u, 3), "after the last gate");

  // an abort ramp ends the frame at its zero, and the write is taken there
  CHECK(b.model.arm(false), "second arm");
  b.model.start_trigger();
  b.run(10);
  b.model.abort();
  b.run(15);
  CHECK(b.model.playing() && !b.model.write_phase_step(0, 0, 4), "ramp not yet at zero");
  b.run(1);
  CHECK(b.out[125].gate_active && !b.model.playing() && b.model.write_phase_step(0, 0, 4) && steps(4, 3),
        "after the ramp's zero");
  b.run(1);
  CHECK(!b.out[126].gate_active, "zero sample");

  // a dsp reset returns both to zero
  b.model.dsp_reset(10);
  CHECK(steps(0, 0), "dsp reset");
  b.run(10);
  CHECK(!b.model.in_reset() && b.model.write_phase_step(0, 0, 5) && steps(5, 0), "after the dsp reset");
}

TEST(phase_step_repeat_keeps_offsets) {
  StepBench b;
  b.set_ftw(0, 0x0123456789ab, 0x9abcdef0u);
  b.commit_ftw();
  b.model.write_phase_step(0, 0, 0x2aaaaaaau);
  b.segment(0, constant_segment(40, 20000, kCodeOffsetA));
  GateEntry gate;
  gate.duration = 50;
  gate.first[0] = 0, gate.count[0] = 1;
  b.model.write_gate(0, gate);
  b.model.write_sequence(0, SequenceEntry{0, false, 0, true});
  b.model.arm(true);
  b.model.start_trigger();
  b.run(60);
  CHECK(b.model.armed() && !b.model.write_phase_step(0, 0, 0), "armed again by repeat");
  b.model.start_trigger();
  b.run(60);
  for (int64_t s = 0; s < 50; ++s)
    CHECK(b.out[size_t(s)].ion[0].i == b.out[size_t(s + 60)].ion[0].i && b.offsets[size_t(s + 60)][0] == (s < 40 ? 0x2aaaaaaau : 0),
          "second pass sample %lld", (long long)s);
}

TEST(frame_start_discards_updates) {
  Bench b;
  b.model.write_sequence(0, SequenceEntry{0, false, 0, true});
  GateEntry gate;
  gate.duration = 1;
  b.model.write_gate(0, gate);
  CHECK(b.model.submit_update(timed(500)) == kStatusAccepted && b.model.submit_update(timed(600)) == kStatusAccepted,
        "queued");
  b.model.start_trigger();
  b.run(1);
  CHECK(b.model.triggers_refused() == 1 && b.model.queue().size() == 2, "start refused while unarmed");
  b.model.arm(false);
  b.model.start_trigger();
  b.run(1);
  CHECK(b.model.updates_discarded() == 2 && b.model.queue().size() == 0, "discarded %u", b.model.updates_discarded());
}

// case files
TEST(case_ops_and_samples) {
  std::string path = write_temp("good",
                                "length 200\n"
                                "tone 0 ftw 0 phase 0 sign 0\n"
                                "segment 5 40 4000 0 0 0   # constant\n"
                                "gate 1 50 0:5:1\n"
                                "sequence 0 1 last\n"
                                "update asap ftw\n"
                                "arm\n"
                                "at 0 start\n"
                                "at 10 update 1000 delta0 -5\n"
                                "at 20 update 1010 rate 3 expect refused\n");
  char err[512];
  amber_case *c = amber_case_load(path.c_str(), err, sizeof err);
  CHECK(c, "load failed: %s", err);

  std::vector<amber_op> ops(size_t(amber_case_op_count(c)));
  for (size_t k = 0; k < ops.size(); ++k) amber_case_op(c, int(k), &ops[k]);
  // tone 4, segment 6, gate 18, sequence 1, update 8, arm 1, start 1, two timed updates 2 × (wait + 8)
  CHECK(ops.size() == 4 + 6 + 18 + 1 + 8 + 1 + 1 + 18, "op count %zu", ops.size());
  CHECK(ops[4].addr == 0x10000 && ops[4].data == 5, "SEG_ADDR");
  // word 0 = duration 40 << 21 | y0 = 32004
  CHECK(ops[5].addr == 0x10001 && ops[5].data == ((40u << 21) | 32004u), "SEG_DATA0 %08x", ops[5].data);
  CHECK(ops[9].addr == 0x10005 && ops[9].data == 0, "SEG_DATA4");
  CHECK(ops[10].addr == 0x10010 && ops[10].data == 50 && ops[11].addr == 0x10020 && ops[11].data == ((5u << 14) | 1),
        "gate");
  CHECK(ops[27].addr == 0x10030 && ops[27].data == 1, "DIR_COMMIT");
  CHECK(ops[28].addr == 0x11000 && ops[28].data == (1u | (1u << 11)), "sequence");
  CHECK(ops[34].addr == 0x20105 && ops[34].data == 9 && ops[35].addr == 0x20106 && ops[35].status == 0, "update");
  CHECK(ops[36].kind == AMBER_OP_READ && ops[36].addr == 0x20107 && ops[36].data == 1, "UPD_STATUS");
  CHECK(ops[38].kind == AMBER_OP_START && ops[38].at == 0 && ops[37].at == INT64_MIN, "start");
  CHECK(ops.back().kind == AMBER_OP_READ && ops.back().data == 3 && ops[ops.size() - 2].status == 3,
        "refused update");
  CHECK(ops[40].addr == 0x20100 && ops[40].data == 1000 && ops[42].data == uint32_t(-5) && ops[43].data == 0xffff,
        "update words");

  int32_t i, q, status;
  CHECK(amber_case_expected(c, 0, 0, &i, &q, &status) == 0 && i == 1000 && status == 3, "sample 0: %d %d", i, status);
  CHECK(amber_case_expected(c, 45, 0, &i, &q, &status) == 0 && i == 0 && status == 2, "sample 45: %d %d", i, status);
  CHECK(amber_case_expected(c, 60, 0, &i, &q, &status) == 0 && i == 0 && status == 0, "sample 60");
  CHECK(amber_case_expected(c, 200, 0, &i, &q, &status) != 0, "past the length");
  int64_t first, last;
  CHECK(amber_case_window_count(c) == 1 && amber_case_window(c, 0, &first, &last) == 0 && first == 0 && last == 199,
        "window");
  amber_case_free(c);
}

TEST(case_rejects_malformed) {
  struct Bad {
    const char *text;
    const char *message;
  };
  const Bad bad[] = {
      {"length 10\narm\nbogus 3\nat 0 start\n", "line 3"},
      {"length 10\nsegment 1 40 1 2 3\nat 0 start\n", "line 2"},
      {"length 10\ntone 0 ftw 0x1g phase 0 sign 0\nat 0 start\n", "line 2"},
      {"length 10\ngate 1 50 0:5\nat 0 start\n", "line 2"},
      {"length 10\narm\nat 0 start\nat 5 trigger 7\n", "line 4"},
      {"length 10\narm\nat 0 start\nsequence 0 1\n", "line 4"},
      {"length 10\nupdate 100 ftw\narm\nat 0 start\n", "line 2"},
      {"length 10\nat 0 start\n", "line 2"},
      {"length 10\narm\nat 0 start\ncompare 5 20\n", "line 4"},
      {"arm\nat 0 start\n", "no length"},
      {"length 10\nsegment 0 1424 131060 0.01 0 0\narm\nat 0 start\n", "line 2"},
      {"length 10\ngate 0 3\nsequence 0 0 last\narm\nat 0 start\nat 0 expect active 4\n", "line 6"},
      {"length 10\ngate 0 3\nsequence 0 0 last\narm\nat 0 start\nat 1 expect active 2\n", "line 6"},
      {"length 3\ngate 0 3\nsequence 0 0 last\narm\nat 0 start\nat 0 expect active 3\n", "line 6"},
      {"length 10\narm\nat 0 start\nat 5 expect led 4 1\n", "line 4"},
      {"length 10\narm\nat 0 start\nat 5 expect led 1 2\n", "line 4"},
      {"length 10\narm\nat 0 start\nat 5 write 0x00004 1\n", "line 4"},
  };
  int index = 0;
  for (const Bad &b : bad) {
    std::string path = write_temp("bad" + std::to_string(index++), b.text);
    char err[512];
    amber_case *c = amber_case_load(path.c_str(), err, sizeof err);
    if (c) amber_case_free(c);
    CHECK(!c, "case %d was accepted", index - 1);
    CHECK(std::strstr(err, b.message), "case %d: message '%s'", index - 1, err);
  }
  char err[512];
  CHECK(!amber_case_load("/nonexistent/case", err, sizeof err), "missing file");
}

// a dsp reset with a brief release
TEST(case_reset_again) {
  std::string path = write_temp("again",
                                "length 3000\n"
                                "gate 0 10\n"
                                "sequence 0 0 last\n"
                                "arm\n"
                                "at 0 start\n"
                                "at 300 reset dsp 20 again 6 2 40\n"
                                "at 400 reset link_l 5\n");
  char err[512];
  amber_case *c = amber_case_load(path.c_str(), err, sizeof err);
  CHECK(c, "load failed: %s", err);
  if (!c) return;
  std::vector<amber_op> resets;
  for (int k = 0; k < amber_case_op_count(c); ++k) {
    amber_op op;
    amber_case_op(c, k, &op);
    if (op.kind == AMBER_OP_RESET) resets.push_back(op);
  }
  CHECK(resets.size() == 2, "resets %zu", resets.size());
  if (resets.size() == 2) {
    CHECK(resets[0].at == 300 && resets[0].arg == 0 && resets[0].data == 60 && resets[0].mask == 20 &&
              resets[0].addr == (6u | 2u << 8),
          "again: data %u mask %u addr %u", resets[0].data, resets[0].mask, resets[0].addr);
    CHECK(resets[1].arg == 2 && resets[1].data == 5 && resets[1].mask == 0, "plain: mask %u", resets[1].mask);
  }
  amber_case_free(c);

  struct Bad {
    const char *text;
    const char *message;
  };
  const Bad bad[] = {
      {"length 3000\narm\nat 0 start\nat 300 reset sram 20 again 6 0 40\n", "only a dsp reset"},
      {"length 3000\narm\nat 0 start\nat 300 reset dsp 20 twice 6 0 40\n", "again READS LINK_READS SAMPLES"},
      {"length 3000\narm\nat 0 start\nat 300 reset dsp 20 again 178 2 40\n", "line 4"},
      {"length 3000\narm\nat 0 start\nat 300 reset dsp 20 again 6 40\n", "line 4"},
      {"length 3000\ngate 0 1000\nsequence 0 0 last\narm\nat 0 start\nat 300 reset dsp 20 again 6 0 40\n",
       "no gate plays"},
      {"length 3000\narm\nat 0 start\nat 300 reset dsp 20 again 6 0 40\non dsp_reset_end steps 0 1 2\n",
       "brief release"},
  };
  int index = 0;
  for (const Bad &b : bad) {
    std::string bad_path = write_temp("again_bad" + std::to_string(index++), b.text);
    amber_case *refused = amber_case_load(bad_path.c_str(), err, sizeof err);
    if (refused) amber_case_free(refused);
    CHECK(!refused, "case %d was accepted", index - 1);
    CHECK(std::strstr(err, b.message), "case %d: message '%s'", index - 1, err);
  }
}

// a run of short gates without segments, and the run of the gate-active flag
TEST(case_expect_active) {
  std::string path = write_temp("active",
                                "length 20\n"
                                "gate 0 2\n"
                                "gate 1 1\n"
                                "sequence 0 0\n"
                                "sequence 1 1\n"
                                "sequence 2 1 last\n"
                                "arm\n"
                                "at 0 start\n"
                                "at 0 expect active 4\n");
  char err[512];
  amber_case *c = amber_case_load(path.c_str(), err, sizeof err);
  CHECK(c, "load failed: %s", err);
  amber_op op{};
  CHECK(amber_case_op(c, amber_case_op_count(c) - 1, &op) == 0 && op.kind == AMBER_OP_CHECK_ACTIVE && op.at == 0 &&
        op.data == 4, "operation %d at %lld data %u", op.kind, (long long)op.at, op.data);
  int32_t i, q, status;
  CHECK(amber_case_expected(c, 3, 0, &i, &q, &status) == 0 && status == 2, "sample 3: status %d", status);
  CHECK(amber_case_expected(c, 4, 0, &i, &q, &status) == 0 && status == 0, "sample 4: status %d", status);
  amber_case_free(c);
}

// a status light check and a clear of ERRORS
TEST(case_led_and_errors) {
  std::string path = write_temp("led",
                                "length 20\n"
                                "gate 0 2\n"
                                "sequence 0 0 last\n"
                                "arm\n"
                                "at 0 start\n"
                                "at 5 expect led 1 0\n"
                                "at 6 write 0x00005 0xffffffff\n");
  char err[512];
  amber_case *c = amber_case_load(path.c_str(), err, sizeof err);
  CHECK(c, "load failed: %s", err);
  int count = amber_case_op_count(c);
  amber_op led{}, write{};
  CHECK(amber_case_op(c, count - 3, &led) == 0 && led.kind == AMBER_OP_CHECK_LED && led.at == 5 && led.arg == 1 &&
        led.data == 0, "light: operation %d at %lld arg %d data %u", led.kind, (long long)led.at, led.arg, led.data);
  CHECK(amber_case_op(c, count - 1, &write) == 0 && write.kind == AMBER_OP_WRITE && write.addr == 0x00005 &&
        write.data == 0xffffffffu, "ERRORS: operation %d address 0x%05x data 0x%08x", write.kind, write.addr, write.data);
  amber_case_free(c);
}

TEST(case_segment_packing) {
  std::string path = write_temp("segraw", "length 10\nsegraw 7 0xfedcba987 0x123456789 0xabcdef012 0x8000000f1\narm\nat 0 start\n");
  char err[512];
  amber_case *c = amber_case_load(path.c_str(), err, sizeof err);
  CHECK(c, "load failed: %s", err);
  amber_op op[6];
  for (int k = 0; k < 6; ++k) amber_case_op(c, k, &op[k]);
  amber_case_free(c);
  // word 0 in 35:0, word 1 in 71:36, word 2 in 107:72, word 3 in 143:108
  CHECK(op[0].addr == 0x10000 && op[0].data == 7, "SEG_ADDR");
  CHECK(op[1].data == 0xedcba987u, "bits 31:0 %08x", op[1].data);
  CHECK(op[2].data == 0x3456789fu, "bits 63:32 %08x", op[2].data);
  CHECK(op[3].data == 0xdef01212u, "bits 95:64 %08x", op[3].data);
  CHECK(op[4].data == 0x000f1abcu, "bits 127:96 %08x", op[4].data);
  CHECK(op[5].addr == 0x10005 && op[5].data == 0x8000u, "bits 143:128 %08x", op[5].data);
}

TEST(case_uncertain_samples) {
  const char *body = "length 2000\narm\nat 0 start\nat 100 condition 0 0x10000 0x10000 0 5 0\nat 1500 abort\n";
  std::string path = write_temp("uncertain", body);
  char err[512];
  amber_case *c = amber_case_load(path.c_str(), err, sizeof err);
  CHECK(c, "load failed: %s", err);
  int64_t first[3] = {}, last[3] = {};
  int count = amber_case_window_count(c);
  for (int k = 0; k < count && k < 3; ++k) amber_case_window(c, k, &first[k], &last[k]);
  amber_fit fit{};
  int fits = amber_case_fit_count(c);
  amber_case_fit(c, 0, &fit);
  amber_case_free(c);
  // the abort's window and ramp are fitted by the testbench, the samples after them compared
  CHECK(count == 3 && first[0] == 0 && last[0] == 99 && first[1] == 401 && last[1] == 1499 && first[2] == 1834 &&
            last[2] == 1999, "windows %d", count);
  CHECK(fits == 1 && fit.at == 1500 && fit.last == 1833 && !fit.sram_reset, "fits %d", fits);

  path = write_temp("overlap", std::string(body) + "compare 300 450\n");
  c = amber_case_load(path.c_str(), err, sizeof err);
  if (c) amber_case_free(c);
  CHECK(!c && std::strstr(err, "line 6") && std::strstr(err, "line 4"), "overlap: %s", c ? "accepted" : err);
}

TEST(case_capture_readback) {
  const char *body =
      "length 9000\n"
      "tone 0 ftw 1000000000000 phase 0 sign 0\n"
      "update asap ftw\n"
      "segment 0 1000 20000 0 0 0\n"
      "gate 0 3000 0:0:1\n"
      "gate 1 1000 0:0:1\n"
      "sequence 0 0\n"
      "sequence 1 1 wait 1 last\n"
      "capture frame\n"
      "arm\n"
      "at 0 start\n"
      "at 2500 readback all\n"
      "at 3000 capture now\n"
      "at 3100 readback 1-2 1000 48\n"
      "at 4000 trigger 1\n"
      "at 5100 reset dsp 50\n"
      "at 6200 readback 0\n";
  std::string path = write_temp("capture", body);
  char err[512];
  amber_case *c = amber_case_load(path.c_str(), err, sizeof err);
  CHECK(c, "load failed: %s", err);
  if (!c) return;
  amber_capture capture[2];
  CHECK(amber_case_capture_count(c) == 2, "captures %d", amber_case_capture_count(c));
  amber_case_capture(c, 0, &capture[0]);
  amber_case_capture(c, 1, &capture[1]);
  CHECK(capture[0].kind == AMBER_CAPTURE_FRAME && capture[0].first == 0 && capture[0].last == 0, "frame capture");
  CHECK(capture[1].kind == AMBER_CAPTURE_NOW && capture[1].first == 2992 && capture[1].last == 3300, "capture now");
  amber_readback r[3];
  CHECK(amber_case_readback_count(c) == 3, "read-backs %d", amber_case_readback_count(c));
  for (int k = 0; k < 3; ++k) amber_case_readback(c, k, &r[k]);
  CHECK(r[0].mode == AMBER_READBACK_SETTLED && r[0].capture == 0 && r[0].ions == 0xff && r[0].count == 2048,
        "settled read-back");
  CHECK(r[1].mode == AMBER_READBACK_RUNNING && r[1].capture == 1 && r[1].previous == 0 && r[1].ions == 6 &&
            r[1].first == 1000 && r[1].count == 48,
        "running read-back");
  CHECK(r[2].mode == AMBER_READBACK_CUT && r[2].previous == 0 && r[2].cut_first == 5092 && r[2].cut_last == 5408,
        "cut read-back %lld %lld", (long long)r[2].cut_first, (long long)r[2].cut_last);
  int capture_ops = 0, readback_ops = 0;
  for (int k = 0; k < amber_case_op_count(c); ++k) {
    amber_op op;
    amber_case_op(c, k, &op);
    if (op.kind == AMBER_OP_CAPTURE) capture_ops += op.addr == 0x20404 && op.data == (capture_ops ? 1u : 2u);
    if (op.kind == AMBER_OP_READBACK) readback_ops += op.arg == readback_ops;
  }
  CHECK(capture_ops == 2 && readback_ops == 3, "ops %d %d", capture_ops, readback_ops);
  amber_case_free(c);
}

TEST(case_capture_rejects) {
  struct Bad {
    const char *text;
    const char *message;
  };
  const char *head = "length 6000\ntone 0 ftw 1000000000000 phase 0 sign 0\nupdate asap ftw\n"
                     "segment 0 1000 20000 0 0 0\ngate 0 3000 0:0:1\nsequence 0 0 last\n";
  const Bad bad[] = {
      {"capture now\narm\nat 0 start\n", "line 7"},
      {"arm\nat 0 start\nat 100 readback 0\n", "line 9"},
      {"capture frame\narm\nat 0 start\nat 1000 capture now\n", "line 10"},
      {"capture frame\narm\nat 0 start\nat 2500 capture now\nat 2900 reset dsp 50\n", "line 11"},
      {"capture frame\narm\nat 0 start\nat 100 readback 9\n", "line 10"},
      {"capture frame\narm\nat 0 start\nat 1000 readback 0\n", "line 10"},
      {"capture frame\narm\nat 0 start\nat 5000 capture now\nat 5100 readback 0\n", "past the length"},
  };
  int index = 0;
  for (const Bad &b : bad) {
    std::string path = write_temp("capture_bad" + std::to_string(index++), std::string(head) + b.text);
    char err[512];
    amber_case *c = amber_case_load(path.c_str(), err, sizeof err);
    if (c) amber_case_free(c);
    CHECK(!c, "case %d was accepted", index - 1);
    CHECK(std::strstr(err, b.message), "case %d: message '%s'", index - 1, err);
  }
}

// phase step directives
const char *kStepsHead =
    "length 3000\n"
    "tone 0 ftw 1000000000000 phase 0 sign 0\n"
    "update asap ftw\n"
    "segment 0 200 20000 0 0 0 flags 1\n"
    "segment 1 200 20000 0 0 0 flags 2\n"
    "gate 0 400 0:0:2\n"
    "sequence 0 0 last\n";

int32_t expected_i(amber_case *c, int64_t s) {
  int32_t i = 0, q = 0, status = 0;
  amber_case_expected(c, s, 0, &i, &q, &status);
  return i;
}

int32_t tone_i(int32_t amplitude, uint64_t phase, uint32_t offset) {
  return condition(mix(amplitude, sincos_phase(offset_phase(phase, offset)), 0, SinCos{0, 0}), Conditioning()).i;
}

TEST(case_steps) {
  std::string path = write_temp("steps", std::string(kStepsHead) +
                                             "steps 0 0x80000000 -1073741824\n"
                                             "arm\n"
                                             "steps 1 3 4 expect either\n"
                                             "at 0 start\n"
                                             "at 50 steps 0 1 2 expect refused\n"
                                             "at 1000 steps 0 5 6\n"
                                             "at 1400 steps 0 5 6\n"
                                             "at 1400 arm\n"
                                             "at 2000 start\n"
                                             "at 2100 read 0x20401 2 mask 2\n"
                                             "on sequence_end steps 0 7 8\n"
                                             "on dsp_reset_end steps 2 9 10 expect either\n"
                                             "at 2600 reset dsp 20\n");
  char err[512];
  amber_case *c = amber_case_load(path.c_str(), err, sizeof err);
  CHECK(c, "load failed: %s", err);
  std::vector<amber_op> steps, hooks;
  for (int k = 0; k < amber_case_op_count(c); ++k) {
    amber_op op;
    amber_case_op(c, k, &op);
    if (op.kind == AMBER_OP_WRITE && op.addr >= 0x20000 && op.addr < 0x20080 && (op.addr & 6) == 4) steps.push_back(op);
    if (op.kind == AMBER_OP_HOOK) hooks.push_back(op);
  }
  CHECK(steps.size() == 10 && hooks.size() == 4, "%zu writes, %zu hooks", steps.size(), hooks.size());
  CHECK(steps[0].addr == 0x20004 && steps[0].data == 0x80000000u && steps[1].addr == 0x20005 &&
            steps[1].data == 0xc0000000u && steps[0].status == 0 && steps[0].at == INT64_MIN,
        "setup write");
  CHECK(steps[2].addr == 0x2000c && steps[3].addr == 0x2000d && steps[2].status == AMBER_STATUS_OK_OR_ERROR,
        "either after the arm");
  CHECK(steps[4].at == 50 && steps[4].status == 3 && steps[5].status == 3, "refused while playing");
  CHECK(steps[6].at == 1000 && steps[6].status == 0 && steps[8].at == 1400, "taken after the sequence");
  CHECK(hooks[0].arg == AMBER_HOOK_SEQUENCE_END && hooks[0].at == 2100 && hooks[0].mask == 2400 &&
            hooks[1].addr == 0x20005 && hooks[1].data == 8 && hooks[1].status == 0,
        "sequence end at %u", hooks[0].mask);
  CHECK(hooks[2].arg == (AMBER_HOOK_DSP_RESET_END | AMBER_HOOK_LATE) && hooks[2].mask == 2620 && hooks[2].addr == 0x20014 &&
            hooks[3].status == AMBER_STATUS_OK_OR_ERROR,
        "dsp reset end at %u", hooks[2].mask);

  // first frame with half a turn and minus a quarter, the second with 5 and 6
  const uint64_t ftw = 1000000000000ull;
  CHECK(expected_i(c, 0) == tone_i(20000, 0, 0x80000000u), "sample 0");
  CHECK(expected_i(c, 250) == tone_i(20000, 250 * ftw & kPhaseMask, 0xc0000000u), "sample 250");
  CHECK(expected_i(c, 2000) == tone_i(20000, 0, 5) && expected_i(c, 2399) == tone_i(20000, 399 * ftw & kPhaseMask, 6),
        "second frame");
  amber_case_free(c);
}

TEST(case_steps_rejects) {
  struct Bad {
    const char *text;
    const char *message;
  };
  const Bad bad[] = {
      {"arm\nat 0 start\nat 100 steps 0 1 2\n", "line 10: DSP_STATUS shows armed or playing at sample 100"},
      {"arm\nat 0 start\nat 50 steps 0 1 2 expect refused\nat 2000 steps 0 1 2 expect refused\n",
       "line 11: DSP_STATUS may show neither armed nor playing at sample 2000"},
      {"arm\nat 0 start\nat 100 steps 0 1 2 expect refused\n", "line 10: DSP_STATUS may show neither armed nor playing at sample 399"},
      {"arm\nat 0 start\nat 300 steps 0 1 2\n", "line 10: DSP_STATUS shows armed or playing at sample 300"},
      {"arm\nat 0 start\nat 410 steps 0 1 2\n", "line 10: DSP_STATUS may show armed or playing at sample 410"},
      {"arm\nsteps 0 1 2\nat 0 start\n", "line 9: the write follows an arm"},
      {"steps 0 1 2 expect refused\narm\nat 0 start\n", "line 8: nothing is armed"},
      {"arm\nat 0 start\nat 1000 steps 0 1 2\nat 1200 reset dsp 50\n", "line 10: the dsp block may be held in reset at sample 1200"},
      {"arm\nat 0 start\nat 2800 steps 0 1 2\n", "line 10: the write's arrival window runs to sample 3116, past the length"},
      {"arm\nat 0 start\nat 500 arm\nat 900 steps 0 1 2\n", "line 11: DSP_STATUS may show armed or playing at sample 900"},
      {"arm\nat 0 start\nat 500 arm\nat 600 read 0x20401 1 mask 1\nat 900 steps 0 1 2\n",
       "line 12: DSP_STATUS shows armed or playing at sample 900"},
      {"arm\nat 0 start\nat 500 arm\nat 900 steps 0 1 2 expect refused\n", "line 11: DSP_STATUS may show neither"},
      {"arm\nat 0 start\nat 600 steps 0 0x40000000 2 expect either\nat 700 arm\nat 1000 start\n",
       "line 10: ion 0 at sample 1000 depends"},
      {"arm\nsteps 0 0x40000000 2 expect either\nat 0 start\n", "line 9: ion 0 at sample 0 depends"},
      {"arm repeat\nat 0 start\nat 100 read 0 0\non sequence_end steps 0 1 2\n", "line 11: a repeat pass follows"},
      {"arm\nat 0 start\non sequence_end steps 0 1 2\n", "line 10: a sequence started or ended at sample 0"},
      {"arm\nat 0 start\nat 390 read 0 0\non sequence_end steps 0 1 2\n", "line 11: a sequence starts or ends at sample 399"},
      {"arm\nat 0 start\nat 500 read 0 0\non sequence_end steps 0 1 2\n", "line 11: the event of the 'on' line does not come"},
      {"arm\nat 0 start\nat 100 read 0 0\non dsp_reset_end steps 0 1 2\n", "line 11: the event of the 'on' line does not come"},
      {"arm\nat 0 start\nat 1000 reset dsp 50\nat 1100 read 0 0\non dsp_reset_end steps 0 1 2\n",
       "line 12: an 'on dsp_reset_end' line must come"},
      {"arm\nat 0 start\nat 100 read 0 0\non sequence_end steps 0 1 2\non sequence_end steps 1 1 2\nat 200 read 0 0\n"
       "on sequence_end steps 2 1 2\n", "line 14: line 11 meets the same event"},
      {"arm\nat 0 start\nat 100 read 0 0\non sequence_end steps 0 1 2\nat 100 read 0 0\non sequence_end steps 1 1 2\n",
       "line 13: line 11 meets the same event"},
      {"arm\non sequence_end steps 0 1 2\nat 0 start\n", "line 9: an 'on' line needs a timed line"},
      {"arm\nat 0 start\non sequence_end steps 0 1 2 expect refused\n", "line 10: an 'on' write"},
      {"arm\nat 0 start\non bogus steps 0 1 2\n", "line 10: unknown event"},
      {"arm\nat 0 start\nat 100 read 0 0\non sequence_end arm\n", "line 11: an 'on' line takes only"},
      {"steps 16 0 0\narm\nat 0 start\n", "line 8: tone 16"},
      {"steps 0 0x100000000 0\narm\nat 0 start\n", "line 8: phase step A"},
      {"steps 0 0 -4294967296\narm\nat 0 start\n", "line 8: phase step B"},
      {"steps 0 0 0 expect maybe\narm\nat 0 start\n", "line 8: steps expects"},
      {"steps 0 0\narm\nat 0 start\n", "line 8: steps needs"},
  };

  int index = 0;
  for (const Bad &b : bad) {
    std::string path = write_temp("steps_bad" + std::to_string(index++), std::string(kStepsHead) + b.text);
    char err[512];
    amber_case *c = amber_case_load(path.c_str(), err, sizeof err);
    if (c) amber_case_free(c);
    CHECK(!c, "case %d was accepted", index - 1);
    CHECK(std::strstr(err, b.message), "case %d: message '%s'", index - 1, err);
  }
}

TEST(case_steps_after_abort) {
  // the abort lands anywhere in its window, and so does the end of the sequence
  std::string path = write_temp("steps_abort", std::string(kStepsHead) +
                                                   "arm\n"
                                                   "at 0 start\n"
                                                   "at 20 read 0 0\n"
                                                   "on sequence_end steps 0 7 8\n"
                                                   "at 60 abort\n"
                                                   "at 250 steps 1 1 2 expect either\n"
                                                   "at 420 steps 1 1 2\n");
  char err[512];
  amber_case *c = amber_case_load(path.c_str(), err, sizeof err);
  CHECK(c, "load failed: %s", err);
  amber_op hook;
  for (int k = 0; k < amber_case_op_count(c); ++k) {
    amber_case_op(c, k, &hook);
    if (hook.kind == AMBER_OP_HOOK) break;
  }
  CHECK(hook.arg == (AMBER_HOOK_SEQUENCE_END | AMBER_HOOK_LATE) && hook.mask == 77, "hook %d at %u", hook.arg,
        hook.mask);
  amber_case_free(c);

  path = write_temp("steps_abort_bad", std::string(kStepsHead) + "arm\nat 0 start\nat 60 abort\nat 300 steps 1 1 2\n");
  c = amber_case_load(path.c_str(), err, sizeof err);
  if (c) amber_case_free(c);
  CHECK(!c && std::strstr(err, "line 11: DSP_STATUS may show armed or playing at sample 300"), "%s", c ? "accepted" : err);

  // landing after the sequence's own end, the abort would start no ramp
  path = write_temp("steps_abort_late", std::string(kStepsHead) + "arm\nat 0 start\nat 200 abort\n");
  c = amber_case_load(path.c_str(), err, sizeof err);
  if (c) amber_case_free(c);
  CHECK(!c && std::strstr(err, "line 10: without it a sequence ends after sample 399"), "%s", c ? "accepted" : err);
}

TEST(case_sram_reset_fit) {
  // tone 0 loads a segment every 40 samples, one of them at 200
  std::string text =
      "length 1200\n"
      "tone 0 ftw 0 phase 0 sign 0\n"
      "update asap ftw\n";
  for (int a = 0; a < 25; ++a) text += "segment " + std::to_string(a) + " 40 8000 0 0 0\n";
  text +=
      "gate 0 1000 0:0:25\n"
      "sequence 0 0 last\n"
      "arm\n"
      "at 0 start\n"
      "at 200 reset sram 50\n"
      "at 600 read 0x20403 model\n"
      "at 700 rearm\n"
      "at 700 arm\n"
      "at 1100 start\n";
  std::string path = write_temp("sram_fit", text);
  char err[512];
  amber_case *c = amber_case_load(path.c_str(), err, sizeof err);
  CHECK(c, "load failed: %s", err);
  int64_t first[3] = {}, last[3] = {};
  int count = amber_case_window_count(c);
  for (int k = 0; k < count && k < 3; ++k) amber_case_window(c, k, &first[k], &last[k]);
  amber_fit fit{};
  int fits = amber_case_fit_count(c);
  amber_case_fit(c, 0, &fit);
  int64_t step_first = 0, step_last = 0;
  int steps = amber_case_lost_step_count(c);
  amber_case_lost_step(c, 0, &step_first, &step_last);
  int read = -1;
  amber_op op;
  for (int k = 0; k < amber_case_op_count(c) && read < 0; ++k)
    if (amber_case_op(c, k, &op) == 0 && op.kind == AMBER_OP_READ && op.addr == 0x20403) read = k;
  uint32_t flags = 0;
  int known = amber_case_read_value(c, read, &flags);
  int32_t i = 0, q = 0, status = 0;
  amber_case_expected(c, 600, 0, &i, &q, &status);
  amber_case_free(c);
  CHECK(count == 2 && first[0] == 0 && last[0] == 199 && first[1] == 534 && last[1] == 1199, "windows %d", count);
  CHECK(fits == 1 && fit.at == 200 && fit.last == 533 && fit.sram_reset, "fits %d", fits);
  CHECK(steps == 1 && step_first == 701 && step_last == 1016, "lost steps %d: %lld to %lld", steps,
        (long long)step_first, (long long)step_last);
  CHECK(op.arg == AMBER_READ_MODEL && op.mask == 0 && known == 1 && flags == 1u, "read %d %u", known, flags);
  CHECK(i == 0 && status == 4, "zero with the lost flag after the ramp");

  // placed where the testbench finds the ramp, with the caches emptied in step 0 or after it
  const uint32_t expected[2] = {1u, 0u};
  for (int late = 0; late < 2; ++late) {
    amber_placement placement{200, 240, late};
    c = amber_case_load_placed(path.c_str(), &placement, 1, err, sizeof err);
    CHECK(c, "placed load failed: %s", err);
    known = amber_case_read_value(c, read, &flags);
    amber_case_expected(c, 240, 0, &i, &q, &status);
    amber_case_free(c);
    CHECK(known == 1 && flags == expected[late], "late %d: flags %u", late, flags);
    CHECK(i == (late ? 2000 : 0) && status == 6, "late %d: sample 240 I %d status %d", late, i, status);
  }

  // the flags may change while the read lands
  path = write_temp("sram_fit_read", std::string(text).replace(text.find("at 600 read"), 6, "at 500"));
  c = amber_case_load(path.c_str(), err, sizeof err);
  if (c) amber_case_free(c);
  CHECK(!c && std::strstr(err, "UNDERRUN depends on where the ramp cause at sample 200 lands"), "%s",
        c ? "accepted" : err);
}

TEST(case_steps_either_kept) {
  // an either write that no played segment uses, and one of the values already held
  std::string path = write_temp("steps_either", std::string(kStepsHead) +
                                                    "steps 0 0x80000000 0\n"
                                                    "arm\n"
                                                    "steps 1 3 4 expect either\n"
                                                    "steps 0 0x80000000 0 expect either\n"
                                                    "at 0 start\n"
                                                    "at 1000 arm\n"
                                                    "at 1000 steps 0 0x80000000 0 expect either\n"
                                                    "at 2000 start\n");
  char err[512];
  amber_case *c = amber_case_load(path.c_str(), err, sizeof err);
  CHECK(c, "load failed: %s", err);
  CHECK(expected_i(c, 2000) == tone_i(20000, 0, 0x80000000u), "second frame");
  amber_case_free(c);
}

TEST(lane_word) {
  CHECK(amber_lane_word(0, 0) == 0, "zero");
  CHECK(amber_lane_word(0, 4) == ((1u << 19) | (4u << 16)), "lost zero word");
  CHECK(amber_lane_word(-1, 3) == ((3u << 16) | 0xffffu), "even already");
  CHECK(amber_lane_word(1, 0) == ((1u << 19) | 1u), "odd");
}

TEST(fft_single_bin) {
  std::vector<double> re(64), im(64);
  const double pi = std::acos(-1.0);
  for (int n = 0; n < 64; ++n) re[size_t(n)] = std::cos(2 * pi * 5 * n / 64), im[size_t(n)] = std::sin(2 * pi * 5 * n / 64);
  fft(re, im);
  for (int k = 0; k < 64; ++k) {
    double magnitude = std::hypot(re[size_t(k)], im[size_t(k)]);
    CHECK(k == 5 ? std::fabs(magnitude - 64) < 1e-9 : magnitude < 1e-9, "bin %d %.3g", k, magnitude);
  }
}

}  // namespace

int main(int argc, char **argv) {
  for (int k = 1; k < argc; ++k) {
    if (std::strcmp(argv[k], "--tables") == 0 && k + 1 < argc) {
      table_dir = argv[++k];
    } else {
      std::fprintf(stderr, "usage: model_tests [--tables DIR]\n");
      return 2;
    }
  }

  int passed = 0, failed = 0;
  for (const Test &test : registry()) {
    int before = failures;
    std::printf("%s\n", test.name);
    test.body();
    if (failures == before) ++passed;
    else ++failed, std::printf("  FAILED\n");
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
