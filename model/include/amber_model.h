// Bit-exact reference model of the gate controller datapath and sequencer
#ifndef AMBER_MODEL_H
#define AMBER_MODEL_H

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace amber {

// sizes
constexpr int kTones = 16;
constexpr int kIons = 8;
constexpr int kGates = 256;
constexpr int kSequenceEntries = 1024;
constexpr int kTableSize = 1024;
constexpr int kDurationMin = 32;
constexpr int kDurationMax = 1424;
constexpr int kUpdateLead = 64;
constexpr int kUpdateSpacing = 32;
constexpr int kUpdateQueueDepth = 8;
constexpr int64_t kSineScale = 131071;
constexpr int64_t kEnvelopeUnity = int64_t(1) << 17;
constexpr int64_t kGainUnity = int64_t(1) << 16;

constexpr uint64_t kPhaseMask = (uint64_t(1) << 48) - 1;

// two's complement helpers
int64_t sign_extend(uint64_t value, int bits);
uint64_t wrap_bits(int64_t value, int bits);
int64_t saturate(int64_t value, int bits);
int64_t shift_right(int64_t value, int bits);   // arithmetic, floor

// sin and cos
struct SinTables {
  std::array<uint32_t, kTableSize> quarter;
  std::array<uint32_t, kTableSize> slope;
};
const SinTables &sin_tables();
std::string table_file_text(const std::array<uint32_t, kTableSize> &table);

struct SinCos {
  int32_t sin;
  int32_t cos;
};
SinCos sincos_index(uint32_t index);   // theta[47:28], 20 bits
SinCos sincos_phase(uint64_t phase);
// angle of a tone, (phi + (offset << 16)) mod 2^48
uint64_t offset_phase(uint64_t phase, uint32_t offset);

// segments
struct SegmentWords {
  std::array<uint64_t, 4> word{};   // 36 bits each
};

struct Segment {
  int flags = 0;
  int duration = 0;      // as written, 11 bits
  int64_t y0 = 0;        // 21 bits signed
  int64_t d1 = 0;        // 36 bits signed
  int64_t d2 = 0;
  int64_t d3 = 0;
};

SegmentWords pack_segment(const Segment &segment);
Segment unpack_segment(const SegmentWords &words);

// cubic in amplitude LSBs, A(n) = c0 + c1 n + c2 n^2 + c3 n^3
struct Cubic {
  double c0 = 0, c1 = 0, c2 = 0, c3 = 0;
  double at(double n) const { return c0 + n * (c1 + n * (c2 + n * c3)); }
};
// false when a word does not fit its field
bool encode_cubic(const Cubic &cubic, int duration, int flags, Segment *segment);

// flag codes of word 0
enum SegmentCode {
  kCodeFramePhase = 0,
  kCodeOffsetA = 1,
  kCodeOffsetB = 2,
};

// segment play rules
int played_duration(const Segment &segment);    // clamped to 32 at the low end
bool segment_error(const Segment &segment);
bool segment_silent(const Segment &segment);    // flag codes 3 and above

// phase step registers of a tone, 2^-32 turn
struct PhaseSteps {
  uint32_t a = 0;
  uint32_t b = 0;
};
uint32_t segment_offset(const Segment &segment, const PhaseSteps &steps);

// spline accumulators, 48-bit signed
struct Spline {
  int64_t y = 0, d1 = 0, d2 = 0, d3 = 0;
  void load(const Segment &segment);
  int32_t amplitude() const;    // Y >>> 30, 18 bits
  void step();
};

// envelope and datapath stages
int64_t envelope_at(int64_t ramp_step);     // E(k), k < 0 means no ramp
int32_t apply_envelope(int32_t amplitude, int64_t envelope);

struct Conditioning {
  int32_t gain_i = int32_t(kGainUnity);
  int32_t gain_q = int32_t(kGainUnity);
  int32_t skew = 0;
  int32_t offset_i = 0;
  int32_t offset_q = 0;
};

struct IonSample {
  int32_t i = 0;
  int32_t q = 0;
};

IonSample mix(int32_t amp_red, SinCos red, int32_t amp_blue, SinCos blue);
IonSample condition(IonSample mixed, const Conditioning &cond);

// drift accumulator and tone phase step
int64_t drift_load(int64_t delta0);                         // delta0 (48-bit signed) << 16
int64_t drift_step(int64_t delta, int32_t rate);            // modulo 2^64
uint64_t phase_step(uint64_t phase, uint64_t ftw, int sign, int64_t delta);

// frame unit update queue
enum UpdateStatus {
  kStatusNone = 0,
  kStatusAccepted = 1,
  kStatusTooLate = 2,
  kStatusSpacing = 3,
  kStatusQueueFull = 4,
};

enum UpdateField {
  kFieldFtw = 1,
  kFieldDelta0 = 2,
  kFieldRate = 4,
  kFieldAsap = 8,
};

struct Update {
  uint64_t time = 0;                  // commit frame time, 48 bits
  int fields = 0;
  std::array<uint64_t, kTones> ftw{};
  int64_t delta0 = 0;
  int32_t rate = 0;
};

class UpdateQueue {
 public:
  // frame_time is the frame time at acceptance
  UpdateStatus submit(const Update &update, uint64_t frame_time);
  // the update that commits at frame_time, if any, removed from the queue
  bool pop_due(uint64_t frame_time, Update *update);
  int discard_all();
  void submit_unchecked(const Update &update);   // keeps time order, no rules
  int size() const { return int(entries_.size()); }
  const std::vector<Update> &entries() const { return entries_; }

 private:
  std::vector<Update> entries_;   // time order
};

// sample-level controller
struct GateEntry {
  uint32_t duration = 0;   // 24 bits
  std::array<uint32_t, kTones> first{};
  std::array<uint32_t, kTones> count{};
};

struct SequenceEntry {
  int gate = 0;
  bool wait = false;
  int trigger = 0;
  bool last = false;
};

struct ToneRegisters {
  uint64_t next_ftw = 0;
  uint32_t start_phase = 0;
  int sign = 0;
};

struct SampleOut {
  std::array<IonSample, kIons> ion{};
  bool lost = false;
  bool gate_active = false;
  bool frame_start = false;
  int status_bits() const { return (lost ? 4 : 0) | (gate_active ? 2 : 0) | (frame_start ? 1 : 0); }
};

class Controller {
 public:
  Controller();

  // host writes, effective from the next sample
  void write_segment(uint32_t address, const SegmentWords &words);
  bool write_gate(int gate, const GateEntry &entry);  // false when refused
  void write_sequence(int index, const SequenceEntry &entry);
  void write_tone(int tone, const ToneRegisters &regs);
  void write_conditioning(int ion, const Conditioning &cond);
  // PHASE_STEP_A (which 0) or PHASE_STEP_B (which 1); false when refused
  bool write_phase_step(int tone, int which, uint32_t value);
  // the same without the write rule, for a write whose outcome the case leaves free
  void load_phase_step(int tone, int which, uint32_t value);
  bool arm(bool repeat);   // false when refused
  void disarm();
  void rearm();
  void abort();
  UpdateStatus submit_update(Update update);   // at the frame time of the next sample

  // pins and clock events before the next sample
  void start_trigger();
  void trigger(int input);
  void reference_loss();
  // late_flush: dsp sees the reset in the step cycle, so the segments due in
  // the ramp's first sample still load
  void sram_reset(bool late_flush = false);
  void dsp_reset(int64_t samples);

  SampleOut step();

  // state for checks
  uint64_t frame_time() const { return frame_time_; }
  uint64_t ftw(int tone) const { return ftw_[tone]; }
  uint64_t phase(int tone) const { return phase_[tone]; }
  int64_t delta() const { return delta_; }
  int32_t rate() const { return rate_; }
  bool armed() const { return armed_; }
  bool arm_locked() const { return armed_ || playing(); }
  // DSP_STATUS bits 0 and 1 both clear, so a phase step write is taken
  bool steps_writable() const { return !armed_ && !playing(); }
  bool in_reset() const { return reset_remaining_ > 0; }
  bool playing() const { return in_gate_ || waiting_; }
  bool in_gate() const { return in_gate_; }
  bool waiting() const { return waiting_; }
  int waiting_trigger() const { return current_.trigger; }
  bool frame_lost() const { return lost_; }
  const ToneRegisters &tone_registers(int tone) const { return tone_regs_[tone]; }
  const PhaseSteps &phase_steps(int tone) const { return steps_[tone]; }
  // offset and angle of the sample step() last returned
  uint32_t offset(int tone) const { return offset_[tone]; }
  uint64_t theta(int tone) const { return theta_[tone]; }
  uint32_t cut_flags() const { return cut_flags_; }
  uint32_t segment_error_flags() const { return segment_error_flags_; }
  uint32_t underrun_flags() const { return underrun_flags_; }
  uint32_t updates_discarded() const { return updates_discarded_; }
  uint32_t frames_started() const { return frames_started_; }
  uint32_t triggers_refused() const { return triggers_refused_; }
  uint32_t arms_refused() const { return arms_refused_; }
  const UpdateQueue &queue() const { return queue_; }

  // drift preload for long-frame checks
  void preload_drift(uint64_t frame_time, int64_t delta, int32_t rate) {
    frame_time_ = frame_time;
    delta_ = delta;
    rate_ = rate;
  }

 private:
  struct TonePlay {
    bool active = false;
    bool done = true;
    bool silent = false;
    uint32_t offset = 0;
    uint32_t index = 0;       // segment index in the gate
    uint32_t start = 0;       // gate sample of the segment start
    uint32_t remaining = 0;   // samples left in the segment
    Spline spline;
  };

  void reset_dsp_state();
  void begin_entry(uint32_t index, bool first);
  void begin_gate();
  void end_gate();
  void end_sequence();
  void flush_prefetch();
  void load_segments();
  void underrun(uint32_t tones);
  void commit(const Update &update);

  std::vector<SegmentWords> sram_;
  std::vector<GateEntry> gates_;
  std::vector<SequenceEntry> sequence_;
  std::array<ToneRegisters, kTones> tone_regs_{};
  std::array<PhaseSteps, kTones> steps_{};
  std::array<Conditioning, kIons> cond_{};

  std::array<uint64_t, kTones> ftw_{};
  std::array<uint64_t, kTones> phase_{};
  std::array<uint32_t, kTones> offset_{};
  std::array<uint64_t, kTones> theta_{};
  int64_t delta_ = 0;
  int32_t rate_ = 0;
  uint64_t frame_time_ = 0;
  UpdateQueue queue_;

  bool armed_ = false;
  bool repeat_ = false;
  bool in_gate_ = false;
  bool waiting_ = false;
  bool lost_ = false;
  bool start_pending_ = false;
  std::array<bool, 4> trigger_pending_{};
  int64_t ramp_step_ = -1;
  bool underrun_seen_ = false;
  int64_t reset_remaining_ = 0;

  // Caches and descriptor FIFO flushed with no pass behind them, so every
  // later load of this frame finds them empty.
  bool flushed_ = false;
  // an sram reset seen in the step cycle leaves the segments due in step 0
  bool caches_held_ = false;
  uint32_t starved_ = 0;

  uint32_t entry_ = 0;
  SequenceEntry current_{};
  GateEntry gate_{};
  uint32_t gate_sample_ = 0;
  std::array<TonePlay, kTones> play_{};

  uint32_t cut_flags_ = 0;
  uint32_t segment_error_flags_ = 0;
  uint32_t underrun_flags_ = 0;
  uint32_t updates_discarded_ = 0;
  uint32_t frames_started_ = 0;
  uint32_t triggers_refused_ = 0;
  uint32_t arms_refused_ = 0;
};

// measurements
void fft(std::vector<double> &re, std::vector<double> &im);   // in place, size a power of two
std::vector<double> blackman_harris7(size_t size);

// worst error of the encoded and evaluated cubic against the double cubic, in output LSBs
double amplitude_error(const Cubic &cubic, int duration, int *worst_sample);

struct SpurResult {
  double level_db = 0;     // largest bin outside the tone, relative to the tone peak
  long spur_bin = 0;
  long tone_bin = 0;
};
// one full-scale tone on the 16-bit output, unity conditioning
SpurResult measure_spur(uint64_t ftw, uint32_t start_phase, int log2_size);
// The same tone played by the controller on tone `tone` in segments that
// alternate codes 1 and 2, with PHASE_STEP_A = PHASE_STEP_B = offset. *shifted
// tells whether every sample equals the tone of start phase + offset.
SpurResult measure_spur_offset(uint64_t ftw, uint32_t start_phase, int tone, uint32_t offset, int log2_size,
                               bool *shifted);

}  // namespace amber

#endif
