// Sample-level model of the sequencer, players, frame unit and datapath
#include "amber_model.h"

namespace amber {

// update queue
UpdateStatus UpdateQueue::submit(const Update &update, uint64_t frame_time) {
  Update entry = update;
  if (entry.fields & kFieldAsap) entry.time = frame_time + kUpdateLead;
  entry.time &= kPhaseMask;

  if (entry.time < frame_time + kUpdateLead) return kStatusTooLate;
  for (const Update &queued : entries_) {
    uint64_t gap = queued.time > entry.time ? queued.time - entry.time : entry.time - queued.time;
    if (gap < uint64_t(kUpdateSpacing)) return kStatusSpacing;
  }
  if (int(entries_.size()) >= kUpdateQueueDepth) return kStatusQueueFull;

  submit_unchecked(entry);
  return kStatusAccepted;
}

bool UpdateQueue::pop_due(uint64_t frame_time, Update *update) {
  if (entries_.empty() || entries_.front().time != frame_time) return false;
  *update = entries_.front();
  entries_.erase(entries_.begin());
  return true;
}

void UpdateQueue::submit_unchecked(const Update &update) {
  auto position = entries_.begin();
  while (position != entries_.end() && position->time < update.time) ++position;
  entries_.insert(position, update);
}

int UpdateQueue::discard_all() {
  int count = int(entries_.size());
  entries_.clear();
  return count;
}

// controller
Controller::Controller()
    : sram_(size_t(1) << 18), gates_(kGates), sequence_(kSequenceEntries) {}

void Controller::write_segment(uint32_t address, const SegmentWords &words) {
  sram_[address & ((1u << 18) - 1)] = words;
}

// A gate shorter than the shortest segment may not carry segments, and its
// commit leaves the directory entry unchanged.
bool Controller::write_gate(int gate, const GateEntry &entry) {
  if (entry.duration < uint32_t(kDurationMin))
    for (int t = 0; t < kTones; ++t)
      if (entry.count[t] != 0) return false;
  gates_[gate & 0xff] = entry;
  return true;
}

void Controller::write_sequence(int index, const SequenceEntry &entry) {
  sequence_[index & 0x3ff] = entry;
}

void Controller::write_tone(int tone, const ToneRegisters &regs) { tone_regs_[tone] = regs; }

void Controller::write_conditioning(int ion, const Conditioning &cond) { cond_[ion] = cond; }

// Taken only while DSP_STATUS shows neither armed nor playing, so no frame
// ever sees a phase step change.
bool Controller::write_phase_step(int tone, int which, uint32_t value) {
  if (!steps_writable()) return false;
  load_phase_step(tone, which, value);
  return true;
}

void Controller::load_phase_step(int tone, int which, uint32_t value) {
  if (which == 0) steps_[tone].a = value;
  else steps_[tone].b = value;
}

// An arm is refused from the arm until the sequence has ended, while a pass
// is armed or plays, and changes nothing but the refusal count.
bool Controller::arm(bool repeat) {
  if (arm_locked()) {
    ++arms_refused_;
    return false;
  }
  armed_ = true;
  repeat_ = repeat;
  flushed_ = false;
  return true;
}

void Controller::disarm() {
  flush_prefetch();
  flushed_ = true;
}

// caches and descriptor FIFO emptied, prefetcher idle, repeat off
void Controller::flush_prefetch() {
  armed_ = false;
  repeat_ = false;
}

void Controller::rearm() { lost_ = false; }

void Controller::abort() {
  if (ramp_step_ < 0) ramp_step_ = 0;
}

UpdateStatus Controller::submit_update(Update update) {
  for (int t = 0; t < kTones; ++t) update.ftw[t] = tone_regs_[t].next_ftw & kPhaseMask;
  return queue_.submit(update, frame_time_);
}

void Controller::start_trigger() { start_pending_ = true; }

void Controller::trigger(int input) { trigger_pending_[input & 3] = true; }

void Controller::reference_loss() {
  lost_ = true;
  if (ramp_step_ < 0) ramp_step_ = 0;
}

// The caches and the descriptor FIFO empty as the ramp starts, so every
// segment and gate due from here on underruns. dsp takes the ready flag one
// dsp cycle before the caches show empty, and when that cycle is the step,
// the segments due in the ramp's first sample still load.
void Controller::sram_reset(bool late_flush) {
  flush_prefetch();
  flushed_ = true;
  if (!playing()) return;
  caches_held_ = late_flush;
  reference_loss();
}

void Controller::dsp_reset(int64_t samples) {
  reset_remaining_ = samples;
  reset_dsp_state();
}

// Every dsp register goes back to its reset value, so the ftw, drift, start
// phases and conditioning must be written again after a dsp reset.
void Controller::reset_dsp_state() {
  tone_regs_ = {};
  steps_ = {};
  cond_ = {};
  ftw_ = {};
  phase_ = {};
  delta_ = 0;
  rate_ = 0;
  queue_.discard_all();
  flush_prefetch();
  in_gate_ = false;
  waiting_ = false;
  lost_ = true;
  start_pending_ = false;
  trigger_pending_ = {};
  ramp_step_ = -1;
  underrun_seen_ = false;
  starved_ = 0;
  for (TonePlay &play : play_) play = TonePlay();
  cut_flags_ = 0;
  segment_error_flags_ = 0;
  underrun_flags_ = 0;
  frames_started_ = 0;
  triggers_refused_ = 0;
}

void Controller::begin_entry(uint32_t index, bool first) {
  entry_ = index & 0x3ff;
  current_ = sequence_[entry_];
  gate_ = gates_[current_.gate & 0xff];
  if (current_.wait && !first) {
    waiting_ = true;
    in_gate_ = false;
  } else {
    begin_gate();
  }
}

void Controller::begin_gate() {
  waiting_ = false;
  in_gate_ = true;
  gate_sample_ = 0;
  for (int t = 0; t < kTones; ++t) {
    TonePlay &play = play_[t];
    play = TonePlay();
    play.done = gate_.count[t] == 0 || gate_.duration == 0;
  }
}

void Controller::end_gate() {
  in_gate_ = false;
  for (TonePlay &play : play_) play = TonePlay();
  if (current_.last) {
    armed_ = repeat_;
    return;
  }
  if (flushed_) {
    underrun((1u << kTones) - 1);
    end_sequence();
    return;
  }
  begin_entry(entry_ + 1, false);
}

// The ramp at zero and a missing descriptor both end the sequence.
void Controller::end_sequence() {
  in_gate_ = false;
  waiting_ = false;
  for (TonePlay &play : play_) play = TonePlay();
}

// An underrunning tone holds zero to the end of the frame, and the ramp
// starts on the sample after the one that found the cache empty.
void Controller::underrun(uint32_t tones) {
  starved_ |= tones;
  underrun_flags_ |= tones;
  underrun_seen_ = true;
}

// start a segment on every tone whose previous one has ended
void Controller::load_segments() {
  for (int t = 0; t < kTones; ++t) {
    TonePlay &play = play_[t];
    if (play.active || play.done) continue;
    if ((flushed_ && !caches_held_) || (starved_ >> t & 1)) {
      if (!(starved_ >> t & 1)) underrun(1u << t);
      play.done = true;
      continue;
    }

    uint32_t address = (gate_.first[t] + play.index) & ((1u << 18) - 1);
    Segment segment = unpack_segment(sram_[address]);
    uint32_t duration = uint32_t(played_duration(segment));
    play.active = true;
    play.silent = segment_silent(segment);
    play.offset = segment_offset(segment, steps_[t]);
    play.remaining = duration;
    play.spline.load(segment);
    if (segment_error(segment)) segment_error_flags_ |= 1u << t;
    if (play.start + duration > gate_.duration) cut_flags_ |= 1u << t;
  }
}

void Controller::commit(const Update &update) {
  if (update.fields & kFieldFtw) ftw_ = update.ftw;
  if (update.fields & kFieldDelta0) delta_ = drift_load(update.delta0);
  if (update.fields & kFieldRate) rate_ = update.rate;
}

SampleOut Controller::step() {
  SampleOut out;

  // dsp held in reset sends zero words
  if (reset_remaining_ > 0) {
    --reset_remaining_;
    offset_ = {};
    theta_ = phase_;
    out.lost = true;
    return out;
  }

  // start trigger
  if (start_pending_) {
    start_pending_ = false;
    if (armed_ && !playing() && !lost_) {
      out.frame_start = true;
      ++frames_started_;
      for (int t = 0; t < kTones; ++t) phase_[t] = uint64_t(tone_regs_[t].start_phase) << 16;
      frame_time_ = 0;
      updates_discarded_ += uint32_t(queue_.discard_all());
      ramp_step_ = -1;
      armed_ = false;
      starved_ = 0;
      begin_entry(0, true);
    } else {
      ++triggers_refused_;
    }
  }

  // wait triggers
  for (int input = 0; input < 4; ++input) {
    if (!trigger_pending_[input]) continue;
    trigger_pending_[input] = false;
    if (waiting_ && current_.trigger == input) begin_gate();
  }

  // update commit
  Update update;
  if (queue_.pop_due(frame_time_, &update)) commit(update);

  // amplitudes
  if (in_gate_) load_segments();
  int64_t envelope = envelope_at(ramp_step_);
  std::array<int32_t, kTones> amplitude{};
  for (int t = 0; t < kTones; ++t) {
    const TonePlay &play = play_[t];
    if (in_gate_ && play.active && !play.silent)
      amplitude[t] = apply_envelope(play.spline.amplitude(), envelope);
  }

  // angles, with the offset of the segment in play
  for (int t = 0; t < kTones; ++t) {
    const TonePlay &play = play_[t];
    offset_[t] = in_gate_ && play.active ? play.offset : 0;
    theta_[t] = offset_phase(phase_[t], offset_[t]);
  }

  // mixer and conditioning
  for (int ion = 0; ion < kIons; ++ion) {
    SinCos red = sincos_phase(theta_[2 * ion]);
    SinCos blue = sincos_phase(theta_[2 * ion + 1]);
    out.ion[ion] = condition(mix(amplitude[2 * ion], red, amplitude[2 * ion + 1], blue), cond_[ion]);
  }
  out.lost = lost_;
  out.gate_active = in_gate_;

  // phase and drift
  for (int t = 0; t < kTones; ++t) phase_[t] = phase_step(phase_[t], ftw_[t], tone_regs_[t].sign, delta_);
  delta_ = drift_step(delta_, rate_);
  frame_time_ = (frame_time_ + 1) & kPhaseMask;
  if (ramp_step_ >= 0 && ramp_step_ <= 16) ++ramp_step_;
  if (underrun_seen_ && ramp_step_ < 0) ramp_step_ = 0;
  underrun_seen_ = false;
  if (ramp_step_ == 16 && playing()) {
    end_sequence();
    flush_prefetch();
  }

  // splines and gate progress
  if (in_gate_) {
    for (TonePlay &play : play_) {
      if (!play.active) continue;
      play.spline.step();
      if (--play.remaining == 0) play.active = false;
    }
    ++gate_sample_;
    for (int t = 0; t < kTones; ++t) {
      TonePlay &play = play_[t];
      if (play.active || play.done) continue;
      play.index += 1;
      play.start = gate_sample_;
      play.done = play.index >= gate_.count[t] || play.start >= gate_.duration;
    }
    if (gate_sample_ >= gate_.duration) end_gate();
  }
  caches_held_ = false;

  return out;
}

}  // namespace amber
