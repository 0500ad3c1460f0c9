// Case parser, operation list and expected samples
#include "amber_case.h"
#include "amber_model.h"

#include <algorithm>
#include <cctype>
#include <cerrno>
#include <climits>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

namespace {

using namespace amber;

// A write issued at sample S lands somewhere in S to S + kWriteWindow.
constexpr int64_t kWriteWindow = 300;
// Samples from an arm write's arrival until dsp sees the caches flushed.
constexpr int64_t kFlushMargin = 8;
// Samples by which the sram side may see the end of a sequence later than
// dsp, through the playing flag and the flush at the ramp's zero.
constexpr int64_t kLockMargin = 16;
// Samples by which DSP_STATUS may show the end of a sequence, or the flush
// of a disarm or an sram reset that has landed, later than the model. The
// lost flag that a re-arm clears and the ramp of a cause from the host come
// within as much of the write window's end.
constexpr int64_t kStatusMargin = 16;
// Samples from step 0 of the envelope ramp to its zero.
constexpr int64_t kRampLength = 17;
// Longest wait-trigger latency a case may rely on.
constexpr int64_t kTriggerMargin = 64;
// Samples the testbench waits after a setup update so that it commits.
constexpr int kSetupSettle = 128;
constexpr int64_t kMaxLength = int64_t(1) << 26;
constexpr int64_t kCaptureDepth = 2048;
// The datapath holds six samples, so a capture write issued at sample S can
// already take the outputs of sample S - 6.
constexpr int64_t kCaptureLead = 8;

// register map
constexpr uint32_t kErrors = 0x00005;
constexpr uint32_t kFlashFirst = 0x00010;
constexpr uint32_t kFlashLast = 0x0007f;
constexpr uint32_t kSegAddr = 0x10000;
constexpr uint32_t kSegData0 = 0x10001;
constexpr uint32_t kDirDuration = 0x10010;
constexpr uint32_t kDirTone0 = 0x10020;
constexpr uint32_t kDirCommit = 0x10030;
constexpr uint32_t kArm = 0x10040;
constexpr uint32_t kSequence = 0x11000;
constexpr uint32_t kFtwLo = 0x20000;
constexpr uint32_t kFtwHi = 0x20001;
constexpr uint32_t kStartPhase = 0x20002;
constexpr uint32_t kDriftSign = 0x20003;
constexpr uint32_t kPhaseStepA = 0x20004;
constexpr uint32_t kPhaseStepB = 0x20005;
constexpr uint32_t kUpdTimeLo = 0x20100;
constexpr uint32_t kUpdTimeHi = 0x20101;
constexpr uint32_t kUpdDelta0Lo = 0x20102;
constexpr uint32_t kUpdDelta0Hi = 0x20103;
constexpr uint32_t kUpdRate = 0x20104;
constexpr uint32_t kUpdFields = 0x20105;
constexpr uint32_t kUpdSubmit = 0x20106;
constexpr uint32_t kUpdStatus = 0x20107;
constexpr uint32_t kGainI = 0x20200;
constexpr uint32_t kGainQ = 0x20201;
constexpr uint32_t kSkew = 0x20202;
constexpr uint32_t kOffsetI = 0x20203;
constexpr uint32_t kOffsetQ = 0x20204;
constexpr uint32_t kAbort = 0x20400;
constexpr uint32_t kDspStatus = 0x20401;
constexpr uint32_t kUnderrun = 0x20403;
constexpr uint32_t kCaptureCtrl = 0x20404;
constexpr uint32_t kRearm = 0x00004;

struct CaseError {
  std::string message;
};

[[noreturn]] void fail(int line, const char *format, ...) {
  char text[512];
  va_list args;
  va_start(args, format);
  std::vsnprintf(text, sizeof text, format, args);
  va_end(args);
  CaseError error;
  error.message = line > 0 ? "line " + std::to_string(line) + ": " + text : text;
  throw error;
}

// one host action or pin event, applied to the model at its sample
struct Action {
  enum Kind {
    kSegment, kGate, kSequence, kTone, kCondition, kSteps, kUpdate, kArm, kDisarm, kRearm, kWrite, kAbort,
    kStart, kTrigger, kReset, kReference, kForce, kRead, kExpectZero, kCapture, kReadback, kExpectActive,
    kExpectLed
  };
  Kind kind;
  int line = 0;
  int64_t at = INT64_MIN;
  int arg = 0;
  int64_t value = 0;
  uint32_t address = 0;
  SegmentWords words;
  GateEntry gate;
  SequenceEntry entry;
  ToneRegisters tone;
  Conditioning cond;
  PhaseSteps steps;
  Update update;
  bool expect_refused = false;
  bool expect_either = false;
  int hook = 0;   // amber_hook_event of an "on" line
  // a dsp reset with a brief release: samples from the reset to the release,
  // and the reads of ID and of LINK_STATUS in its request before dsp is held
  // again
  int64_t rerun_at = 0;
  int rerun_reads = 0;
  int rerun_link_reads = 0;
  uint32_t mask = 0xffffffffu;
  int status = 0;
  bool from_model = false;
  bool placed = false;
  bool late = false;
};

struct Window {
  int64_t first;
  int64_t last;
  int line;
};

// an abort or sram reset, whose outcome must not depend on where it lands
struct Landing {
  int64_t at;
  int line;
};

struct ReadValue {
  int op;
  int known;
  uint32_t value;
};

}  // namespace

struct amber_case {
  int64_t length = 0;
  std::vector<amber_op> ops;
  std::vector<Window> windows;
  std::vector<SampleOut> samples;
  std::vector<amber_capture> captures;
  std::vector<amber_readback> readbacks;
  std::vector<Window> uncertain;
  std::vector<int> either_lines;
  std::vector<amber_fit> fits;
  std::vector<Landing> landings;
  std::vector<uint8_t> playing;
  std::vector<ReadValue> read_values;
  std::vector<Window> lost_steps;
};

namespace {

// tokens and numbers
std::vector<std::string> split(const std::string &text) {
  std::vector<std::string> tokens;
  std::istringstream stream(text);
  std::string token;
  while (stream >> token) tokens.push_back(token);
  return tokens;
}

int64_t parse_int(const std::string &token, int line, const char *what) {
  const char *text = token.c_str();
  bool negative = false;
  if (*text == '-' || *text == '+') negative = *text++ == '-';
  int base = 10;
  if (text[0] == '0' && (text[1] == 'x' || text[1] == 'X')) base = 16, text += 2;
  if (!*text) fail(line, "%s: '%s' is not a number", what, token.c_str());
  for (const char *c = text; *c; ++c) {
    bool digit = base == 16 ? std::isxdigit(static_cast<unsigned char>(*c)) : std::isdigit(static_cast<unsigned char>(*c));
    if (!digit) fail(line, "%s: '%s' is not a number", what, token.c_str());
  }
  errno = 0;
  unsigned long long value = std::strtoull(text, nullptr, base);
  if (errno == ERANGE || value > (1ull << 62)) fail(line, "%s: '%s' is out of range", what, token.c_str());
  return negative ? -int64_t(value) : int64_t(value);
}

int64_t parse_range(const std::string &token, int line, const char *what, int64_t low, int64_t high) {
  int64_t value = parse_int(token, line, what);
  if (value < low || value > high)
    fail(line, "%s %lld is outside %lld to %lld", what, (long long)value, (long long)low, (long long)high);
  return value;
}

// a signed field: decimal in range, or hex as the field's raw bits
int64_t parse_signed(const std::string &token, int line, const char *what, int bits) {
  int64_t value = parse_int(token, line, what);
  bool hex = token.find("0x") != std::string::npos || token.find("0X") != std::string::npos;
  if (hex && value >= 0) {
    if (uint64_t(value) >> bits) fail(line, "%s %s is wider than %d bits", what, token.c_str(), bits);
    return sign_extend(uint64_t(value), bits);
  }
  int64_t limit = int64_t(1) << (bits - 1);
  if (value < -limit || value >= limit) fail(line, "%s %s does not fit %d bits signed", what, token.c_str(), bits);
  return value;
}

double parse_real(const std::string &token, int line, const char *what) {
  char *end = nullptr;
  errno = 0;
  double value = std::strtod(token.c_str(), &end);
  if (end == token.c_str() || *end || errno == ERANGE) fail(line, "%s: '%s' is not a number", what, token.c_str());
  return value;
}

// setup and host directives, shared by setup lines and "at S" lines
Action parse_directive(const std::vector<std::string> &t, size_t k, int line) {
  Action action;
  action.line = line;
  const std::string &name = t[k];
  size_t n = t.size() - k;

  if (name == "segment") {
    if (n != 7 && n != 9) fail(line, "segment needs A DUR C0 C1 C2 C3 [flags F]");
    action.kind = Action::kSegment;
    action.address = uint32_t(parse_range(t[k + 1], line, "segment address", 0, (1 << 18) - 1));
    int duration = int(parse_range(t[k + 2], line, "segment duration", 0, 2047));
    Cubic cubic;
    cubic.c0 = parse_real(t[k + 3], line, "C0");
    cubic.c1 = parse_real(t[k + 4], line, "C1");
    cubic.c2 = parse_real(t[k + 5], line, "C2");
    cubic.c3 = parse_real(t[k + 6], line, "C3");
    int flags = 0;
    if (n == 9) {
      if (t[k + 7] != "flags") fail(line, "expected 'flags', found '%s'", t[k + 7].c_str());
      flags = int(parse_range(t[k + 8], line, "flags", 0, 15));
    }
    Segment segment;
    if (!encode_cubic(cubic, duration, flags, &segment)) fail(line, "the cubic does not fit the segment words");
    // Y wraps when a cubic runs within the error bound of +2^17, which would
    // give a full-scale step instead of the intended peak.
    int sample = 0;
    double error = flags <= 2 && duration >= kDurationMin && duration <= kDurationMax
                       ? amplitude_error(cubic, duration, &sample)
                       : 0;
    if (error > 2.0) fail(line, "the segment misses its cubic by %.1f output LSBs at sample %d (out of full scale)", error, sample);
    action.words = pack_segment(segment);
  } else if (name == "segraw") {
    if (n != 6) fail(line, "segraw needs A W0 W1 W2 W3");
    action.kind = Action::kSegment;
    action.address = uint32_t(parse_range(t[k + 1], line, "segment address", 0, (1 << 18) - 1));
    for (int w = 0; w < 4; ++w)
      action.words.word[w] = uint64_t(parse_range(t[k + 2 + w], line, "segment word", 0, (int64_t(1) << 36) - 1));
  } else if (name == "gate") {
    if (n < 3) fail(line, "gate needs G DUR T:A:N ...");
    action.kind = Action::kGate;
    action.arg = int(parse_range(t[k + 1], line, "gate", 0, kGates - 1));
    action.gate.duration = uint32_t(parse_range(t[k + 2], line, "gate duration", 1, (1 << 24) - 1));
    size_t end = t.size();
    if (end >= k + 5 && t[end - 2] == "expect" && t[end - 1] == "refused") {
      action.expect_refused = true;
      end -= 2;
    }
    uint32_t named = 0;
    for (size_t j = k + 3; j < end; ++j) {
      size_t first = t[j].find(':');
      size_t second = first == std::string::npos ? first : t[j].find(':', first + 1);
      if (second == std::string::npos || t[j].find(':', second + 1) != std::string::npos)
        fail(line, "'%s' is not T:A:N", t[j].c_str());
      int tone = int(parse_range(t[j].substr(0, first), line, "tone", 0, kTones - 1));
      if (named & (1u << tone)) fail(line, "tone %d named twice", tone);
      named |= 1u << tone;
      action.gate.first[tone] =
          uint32_t(parse_range(t[j].substr(first + 1, second - first - 1), line, "first segment", 0, (1 << 18) - 1));
      action.gate.count[tone] = uint32_t(parse_range(t[j].substr(second + 1), line, "segment count", 0, (1 << 14) - 1));
    }
  } else if (name == "sequence") {
    if (n < 3) fail(line, "sequence needs I G [wait K] [last]");
    action.kind = Action::kSequence;
    action.arg = int(parse_range(t[k + 1], line, "sequence entry", 0, kSequenceEntries - 1));
    action.entry.gate = int(parse_range(t[k + 2], line, "gate", 0, kGates - 1));
    for (size_t j = k + 3; j < t.size(); ++j) {
      if (t[j] == "wait" && j + 1 < t.size() && !action.entry.wait) {
        action.entry.wait = true;
        action.entry.trigger = int(parse_range(t[++j], line, "trigger", 0, 3));
      } else if (t[j] == "last" && !action.entry.last) {
        action.entry.last = true;
      } else {
        fail(line, "unexpected '%s' in sequence", t[j].c_str());
      }
    }
  } else if (name == "tone") {
    if (n != 8 || t[k + 2] != "ftw" || t[k + 4] != "phase" || t[k + 6] != "sign")
      fail(line, "tone needs T ftw F phase P sign S");
    action.kind = Action::kTone;
    action.arg = int(parse_range(t[k + 1], line, "tone", 0, kTones - 1));
    action.tone.next_ftw = uint64_t(parse_range(t[k + 3], line, "ftw", 0, int64_t(kPhaseMask)));
    action.tone.start_phase = uint32_t(parse_range(t[k + 5], line, "start phase", 0, 0xffffffffll));
    action.tone.sign = int(parse_range(t[k + 7], line, "sign", 0, 3));
  } else if (name == "steps") {
    if (n != 4 && n != 6) fail(line, "steps needs T A B [expect refused|either]");
    action.kind = Action::kSteps;
    action.arg = int(parse_range(t[k + 1], line, "tone", 0, kTones - 1));
    // negative values are taken modulo 2^32
    const int64_t limit = (int64_t(1) << 32) - 1;
    action.steps.a = uint32_t(parse_range(t[k + 2], line, "phase step A", -limit, limit));
    action.steps.b = uint32_t(parse_range(t[k + 3], line, "phase step B", -limit, limit));
    if (n == 6) {
      if (t[k + 4] != "expect") fail(line, "expected 'expect', found '%s'", t[k + 4].c_str());
      if (t[k + 5] == "refused") action.expect_refused = true;
      else if (t[k + 5] == "either") action.expect_either = true;
      else fail(line, "steps expects 'refused' or 'either', not '%s'", t[k + 5].c_str());
    }
  } else if (name == "condition") {
    if (n != 7) fail(line, "condition needs ION GI GQ K OI OQ");
    action.kind = Action::kCondition;
    action.arg = int(parse_range(t[k + 1], line, "ion", 0, kIons - 1));
    action.cond.gain_i = int32_t(parse_signed(t[k + 2], line, "GI", 18));
    action.cond.gain_q = int32_t(parse_signed(t[k + 3], line, "GQ", 18));
    action.cond.skew = int32_t(parse_signed(t[k + 4], line, "K", 18));
    action.cond.offset_i = int32_t(parse_signed(t[k + 5], line, "OI", 16));
    action.cond.offset_q = int32_t(parse_signed(t[k + 6], line, "OQ", 16));
  } else if (name == "update") {
    if (n < 2) fail(line, "update needs TIME or asap");
    action.kind = Action::kUpdate;
    if (t[k + 1] == "asap") action.update.fields |= kFieldAsap;
    else action.update.time = uint64_t(parse_range(t[k + 1], line, "commit time", 0, int64_t(kPhaseMask)));
    for (size_t j = k + 2; j < t.size(); ++j) {
      if (t[j] == "ftw" && !(action.update.fields & kFieldFtw)) {
        action.update.fields |= kFieldFtw;
      } else if (t[j] == "delta0" && j + 1 < t.size() && !(action.update.fields & kFieldDelta0)) {
        action.update.fields |= kFieldDelta0;
        action.update.delta0 = parse_signed(t[++j], line, "delta0", 48);
      } else if (t[j] == "rate" && j + 1 < t.size() && !(action.update.fields & kFieldRate)) {
        action.update.fields |= kFieldRate;
        action.update.rate = int32_t(parse_signed(t[++j], line, "rate", 32));
      } else if (t[j] == "expect" && j + 1 < t.size() && t[j + 1] == "refused" && j + 2 == t.size()) {
        action.expect_refused = true;
        ++j;
      } else {
        fail(line, "unexpected '%s' in update", t[j].c_str());
      }
    }
  } else if (name == "write") {
    // Only ERRORS and the flash engine's registers, which hold nothing the
    // model plays.
    if (n != 3 && n != 5) fail(line, "write needs ADDR VALUE [status S]");
    action.kind = Action::kWrite;
    action.address = uint32_t(parse_range(t[k + 1], line, "address", 0, 0xfffff));
    if (action.address != kErrors && (action.address < kFlashFirst || action.address > kFlashLast))
      fail(line, "write reaches only ERRORS (0x00005) and the flash engine registers 0x00010 to 0x0007F");
    action.value = parse_range(t[k + 2], line, "value", 0, 0xffffffffll);
    if (n == 5) {
      if (t[k + 3] != "status") fail(line, "unexpected '%s' in write", t[k + 3].c_str());
      action.status = int(parse_range(t[k + 4], line, "status", -1, 3));
    }
  } else if (name == "arm") {
    if (n > 2 || (n == 2 && t[k + 1] != "repeat")) fail(line, "arm takes only 'repeat'");
    action.kind = Action::kArm;
    action.arg = n == 2;
  } else if (name == "disarm") {
    if (n != 1) fail(line, "disarm takes no arguments");
    action.kind = Action::kDisarm;
  } else if (name == "rearm") {
    if (n != 1) fail(line, "rearm takes no arguments");
    action.kind = Action::kRearm;
  } else if (name == "capture") {
    if (n != 2 || (t[k + 1] != "now" && t[k + 1] != "frame")) fail(line, "capture needs 'now' or 'frame'");
    action.kind = Action::kCapture;
    action.arg = t[k + 1] == "now" ? AMBER_CAPTURE_NOW : AMBER_CAPTURE_FRAME;
  } else {
    fail(line, "unknown directive '%s'", name.c_str());
  }
  return action;
}

Action parse_timed(const std::vector<std::string> &t, int line, int64_t at) {
  Action action;
  action.line = line;
  const std::string &name = t[2];
  size_t n = t.size() - 2;

  if (name == "start") {
    if (n != 1) fail(line, "start takes no arguments");
    action.kind = Action::kStart;
  } else if (name == "trigger") {
    if (n != 2) fail(line, "trigger needs K");
    action.kind = Action::kTrigger;
    action.arg = int(parse_range(t[3], line, "trigger", 0, 3));
  } else if (name == "reset") {
    static const char *domains[] = {"dsp", "sram", "link_l", "link_r", "eth", "rgmii_rx"};
    if (n != 3 && n != 7) fail(line, "reset needs DOMAIN SAMPLES [again READS LINK_READS SAMPLES]");
    action.kind = Action::kReset;
    action.arg = -1;
    for (int d = 0; d < 6; ++d)
      if (t[3] == domains[d]) action.arg = d;
    if (action.arg < 0) fail(line, "unknown domain '%s'", t[3].c_str());
    action.value = parse_range(t[4], line, "reset samples", 1, kMaxLength);
    // The model takes the whole stretch as one reset. Nothing may play, so
    // the samples of the brief run leave as zero words with the lost flag.
    if (n == 7) {
      if (t[5] != "again") fail(line, "reset needs DOMAIN SAMPLES [again READS LINK_READS SAMPLES]");
      if (action.arg != 0) fail(line, "only a dsp reset takes again READS LINK_READS SAMPLES");
      action.rerun_at = action.value;
      action.rerun_reads = int(parse_range(t[6], line, "reads", 0, 179));
      action.rerun_link_reads = int(parse_range(t[7], line, "link reads", 0, 179 - action.rerun_reads));
      action.value += parse_range(t[8], line, "again samples", 1, kMaxLength);
    }
  } else if (name == "reference") {
    action.kind = Action::kReference;
    if (n == 2 && t[3] == "restore") action.arg = 0;
    else if (n == 2 && t[3] == "stop") action.arg = 1;
    else if (n == 2 && t[3] == "chatter") action.arg = 2;
    else if (n == 3 && t[3] == "freq") action.arg = 3, action.value = parse_range(t[4], line, "frequency", 1, 1000000);
    else fail(line, "reference needs stop, chatter, restore or freq KHZ");
  } else if (name == "abort") {
    if (n != 1) fail(line, "abort takes no arguments");
    action.kind = Action::kAbort;
  } else if (name == "read") {
    if (n != 3 && n != 5 && n != 7) fail(line, "read needs ADDR VALUE|model [mask M] [status S]");
    action.kind = Action::kRead;
    action.address = uint32_t(parse_range(t[3], line, "address", 0, 0xfffff));
    if (t[4] == "model") {
      if (action.address != kUnderrun) fail(line, "the model keeps no value for 0x%05x", action.address);
      action.from_model = true;
      action.mask = 0;
    } else {
      action.value = parse_range(t[4], line, "value", 0, 0xffffffffll);
    }
    bool have_mask = false, have_status = false;
    for (size_t j = 5; j + 1 < t.size(); j += 2) {
      if (t[j] == "mask" && !have_mask && !action.from_model) {
        have_mask = true;
        action.mask = uint32_t(parse_range(t[j + 1], line, "mask", 0, 0xffffffffll));
      } else if (t[j] == "status" && !have_status) {
        have_status = true;
        action.status = int(parse_range(t[j + 1], line, "status", -1, 3));
      } else {
        fail(line, "unexpected '%s' in read", t[j].c_str());
      }
    }
  } else if (name == "readback") {
    if (n != 2 && n != 4) fail(line, "readback needs ION|A-B|all [FIRST COUNT]");
    action.kind = Action::kReadback;
    const std::string &ions = t[3];
    size_t dash = ions.find('-');
    if (ions == "all") {
      action.arg = (1 << kIons) - 1;
    } else if (dash != std::string::npos) {
      int low = int(parse_range(ions.substr(0, dash), line, "ion", 0, kIons - 1));
      int high = int(parse_range(ions.substr(dash + 1), line, "ion", low, kIons - 1));
      action.arg = ((1 << (high + 1)) - 1) & ~((1 << low) - 1);
    } else {
      action.arg = 1 << parse_range(ions, line, "ion", 0, kIons - 1);
    }
    action.address = 0;
    action.value = kCaptureDepth;
    if (n == 4) {
      action.address = uint32_t(parse_range(t[4], line, "first address", 0, kCaptureDepth - 1));
      action.value = parse_range(t[5], line, "count", 1, kCaptureDepth - action.address);
    }
  } else if (name == "force") {
    action.kind = Action::kForce;
    if (n == 2 && t[3] == "epoch_mismatch") action.arg = 1;
    else if (n == 3 && t[3] == "divider_phase") action.arg = 2, action.value = parse_range(t[4], line, "phase", 0, 1);
    else fail(line, "force needs epoch_mismatch or divider_phase P");
  } else if (name == "expect" && n == 4 && t[3] == "led") {
    action.kind = Action::kExpectLed;
    action.arg = int(parse_range(t[4], line, "light", 0, 3));
    action.value = parse_range(t[5], line, "level", 0, 1);
  } else if (name == "expect") {
    if (n != 3 || (t[3] != "zero" && t[3] != "active")) fail(line, "expect needs 'zero N', 'active N' or 'led L V'");
    action.kind = t[3] == "zero" ? Action::kExpectZero : Action::kExpectActive;
    action.value = parse_range(t[4], line, "samples", 1, kMaxLength);
  } else {
    action = parse_directive(t, 2, line);
  }
  action.at = at;
  return action;
}

// operations for the testbench
void emit_write(amber_case *c, int64_t at, uint32_t address, uint32_t data, int status = 0) {
  amber_op op{};
  op.at = at;
  op.kind = AMBER_OP_WRITE;
  op.addr = address;
  op.data = data;
  op.mask = 0xffffffffu;
  op.status = status;
  c->ops.push_back(op);
}

void emit(amber_case *c, int64_t at, int kind, int arg, uint32_t data = 0) {
  amber_op op{};
  op.at = at;
  op.kind = kind;
  op.arg = arg;
  op.data = data;
  op.mask = 0xffffffffu;
  op.status = 0;
  c->ops.push_back(op);
}

void emit_action(amber_case *c, const Action &a, UpdateStatus update_status) {
  bool host = a.kind <= Action::kAbort || a.kind == Action::kRead || a.kind == Action::kCapture ||
              a.kind == Action::kReadback;
  if (host && a.at != INT64_MIN && !a.hook) emit(c, a.at, AMBER_OP_WAIT, 0);

  switch (a.kind) {
    case Action::kSegment: {
      emit_write(c, a.at, kSegAddr, a.address);
      // 144-bit segment, word 0 in bits 35:0
      uint32_t data[5] = {};
      for (int bit = 0; bit < 144; ++bit) {
        uint64_t word = a.words.word[bit / 36];
        if ((word >> (bit % 36)) & 1) data[bit / 32] |= 1u << (bit % 32);
      }
      for (int w = 0; w < 5; ++w) emit_write(c, a.at, kSegData0 + w, data[w]);
      break;
    }
    case Action::kGate:
      emit_write(c, a.at, kDirDuration, a.gate.duration);
      for (int t = 0; t < kTones; ++t) emit_write(c, a.at, kDirTone0 + t, (a.gate.first[t] << 14) | a.gate.count[t]);
      emit_write(c, a.at, kDirCommit, uint32_t(a.arg));
      break;
    case Action::kSequence:
      emit_write(c, a.at, kSequence + uint32_t(a.arg),
                 uint32_t(a.entry.gate) | (a.entry.wait ? 1u << 8 : 0) | (uint32_t(a.entry.trigger) << 9) |
                     (a.entry.last ? 1u << 11 : 0));
      break;
    case Action::kTone:
      emit_write(c, a.at, kFtwLo + 8 * a.arg, uint32_t(a.tone.next_ftw));
      emit_write(c, a.at, kFtwHi + 8 * a.arg, uint32_t(a.tone.next_ftw >> 32));
      emit_write(c, a.at, kStartPhase + 8 * a.arg, a.tone.start_phase);
      emit_write(c, a.at, kDriftSign + 8 * a.arg, uint32_t(a.tone.sign));
      break;
    case Action::kCondition:
      emit_write(c, a.at, kGainI + 8 * a.arg, uint32_t(wrap_bits(a.cond.gain_i, 18)));
      emit_write(c, a.at, kGainQ + 8 * a.arg, uint32_t(wrap_bits(a.cond.gain_q, 18)));
      emit_write(c, a.at, kSkew + 8 * a.arg, uint32_t(wrap_bits(a.cond.skew, 18)));
      emit_write(c, a.at, kOffsetI + 8 * a.arg, uint32_t(wrap_bits(a.cond.offset_i, 16)));
      emit_write(c, a.at, kOffsetQ + 8 * a.arg, uint32_t(wrap_bits(a.cond.offset_q, 16)));
      break;
    case Action::kSteps: {
      int status = a.expect_refused ? 3 : a.expect_either ? AMBER_STATUS_OK_OR_ERROR : 0;
      const uint32_t address[2] = {kPhaseStepA + 8 * uint32_t(a.arg), kPhaseStepB + 8 * uint32_t(a.arg)};
      const uint32_t value[2] = {a.steps.a, a.steps.b};
      for (int w = 0; w < 2; ++w) {
        if (!a.hook) {
          emit_write(c, a.at, address[w], value[w], status);
          continue;
        }
        amber_op op{};
        op.at = a.at;
        op.kind = AMBER_OP_HOOK;
        op.arg = a.hook;
        op.addr = address[w];
        op.data = value[w];
        op.status = status;
        c->ops.push_back(op);
      }
      break;
    }
    case Action::kUpdate: {
      uint64_t delta0 = wrap_bits(a.update.delta0, 48);
      emit_write(c, a.at, kUpdTimeLo, uint32_t(a.update.time));
      emit_write(c, a.at, kUpdTimeHi, uint32_t(a.update.time >> 32));
      emit_write(c, a.at, kUpdDelta0Lo, uint32_t(delta0));
      emit_write(c, a.at, kUpdDelta0Hi, uint32_t(delta0 >> 32));
      emit_write(c, a.at, kUpdRate, uint32_t(a.update.rate));
      emit_write(c, a.at, kUpdFields, uint32_t(a.update.fields));
      emit_write(c, a.at, kUpdSubmit, 1, update_status == kStatusAccepted ? 0 : 3);
      amber_op op{};
      op.at = a.at;
      op.kind = AMBER_OP_READ;
      op.addr = kUpdStatus;
      op.data = uint32_t(update_status);
      op.mask = 0xffffffffu;
      op.status = 0;
      c->ops.push_back(op);
      break;
    }
    case Action::kArm:
      emit_write(c, a.at, kArm, 1u | (a.arg ? 2u : 0u));
      break;
    case Action::kDisarm:
      emit_write(c, a.at, kArm, 0);
      break;
    case Action::kRearm:
      emit_write(c, a.at, kRearm, 1);
      break;
    case Action::kWrite:
      emit_write(c, a.at, a.address, uint32_t(a.value), a.status);
      break;
    case Action::kAbort:
      emit_write(c, a.at, kAbort, 1);
      break;
    case Action::kRead: {
      amber_op op{};
      op.at = a.at;
      op.kind = AMBER_OP_READ;
      op.arg = a.from_model ? AMBER_READ_MODEL : 0;
      op.addr = a.address;
      op.data = uint32_t(a.value);
      op.mask = a.mask;
      op.status = a.status;
      c->ops.push_back(op);
      break;
    }
    case Action::kStart:
      emit(c, a.at, AMBER_OP_START, 0);
      break;
    case Action::kTrigger:
      emit(c, a.at, AMBER_OP_TRIGGER, a.arg);
      break;
    case Action::kReset:
      emit(c, a.at, AMBER_OP_RESET, a.arg, uint32_t(a.value));
      c->ops.back().addr = uint32_t(a.rerun_reads | a.rerun_link_reads << 8);
      c->ops.back().mask = uint32_t(a.rerun_at);
      break;
    case Action::kReference:
      emit(c, a.at, AMBER_OP_REFERENCE, a.arg, uint32_t(a.value));
      break;
    case Action::kForce:
      emit(c, a.at, AMBER_OP_FORCE, a.arg, uint32_t(a.value));
      break;
    case Action::kExpectZero:
      emit(c, a.at, AMBER_OP_CHECK_ZERO, 0, uint32_t(a.value));
      break;
    case Action::kExpectActive:
      emit(c, a.at, AMBER_OP_CHECK_ACTIVE, 0, uint32_t(a.value));
      break;
    case Action::kExpectLed:
      emit(c, a.at, AMBER_OP_CHECK_LED, a.arg, uint32_t(a.value));
      break;
    case Action::kCapture: {
      amber_op op{};
      op.at = a.at;
      op.kind = AMBER_OP_CAPTURE;
      op.arg = int(c->captures.size()) - 1;
      op.addr = kCaptureCtrl;
      op.data = a.arg == AMBER_CAPTURE_NOW ? 1u : 2u;
      op.mask = 0xffffffffu;
      c->ops.push_back(op);
      break;
    }
    case Action::kReadback: {
      amber_op op{};
      op.at = a.at;
      op.kind = AMBER_OP_READBACK;
      op.arg = int(c->readbacks.size()) - 1;
      op.addr = a.address;
      op.data = uint32_t(a.value);
      op.mask = uint32_t(a.arg);
      c->ops.push_back(op);
      break;
    }
  }
}

const char *status_name(UpdateStatus status) {
  switch (status) {
    case kStatusAccepted: return "accepted";
    case kStatusTooLate: return "too late or too close";
    case kStatusSpacing: return "spacing";
    case kStatusQueueFull: return "queue full";
    default: return "none";
  }
}

// outcome of an update that lands at frame time `arrival`
UpdateStatus try_update(const UpdateQueue &queue, const Update &update, uint64_t arrival) {
  UpdateQueue copy;
  for (const Update &queued : queue.entries())
    if (queued.time >= arrival) copy.submit_unchecked(queued);
  return copy.submit(update, arrival);
}

void check_update(const Action &a, UpdateStatus status) {
  bool refused = status != kStatusAccepted;
  if (refused && !a.expect_refused) fail(a.line, "the update is refused (%s); add 'expect refused'", status_name(status));
  if (!refused && a.expect_refused) fail(a.line, "the update is accepted although the case expects it refused");
}

// Pin events act before the sample, host writes from the sample after.
void apply_host(Controller &model, const Action &a) {
  switch (a.kind) {
    case Action::kSegment: model.write_segment(a.address, a.words); break;
    case Action::kGate: {
      bool committed = model.write_gate(a.arg, a.gate);
      if (!committed && !a.expect_refused)
        fail(a.line, "the gate is refused (shorter than %d samples with segments); add 'expect refused'", kDurationMin);
      if (committed && a.expect_refused) fail(a.line, "the gate is committed although the case expects it refused");
      break;
    }
    case Action::kSequence: model.write_sequence(a.arg, a.entry); break;
    case Action::kTone: model.write_tone(a.arg, a.tone); break;
    case Action::kCondition: model.write_conditioning(a.arg, a.cond); break;
    case Action::kArm: model.arm(a.arg != 0); break;
    case Action::kDisarm: model.disarm(); break;
    case Action::kRearm: model.rearm(); break;
    case Action::kAbort: model.abort(); break;
    default: break;
  }
}

// A cause moved to another sample stands for the testbench's measured start
// of the ramp. Moved past the length it stands for no ramp at all.
bool ramp_cause(const Action &a) {
  return a.kind == Action::kAbort || a.kind == Action::kDisarm || a.kind == Action::kReference ||
         a.kind == Action::kReset || a.kind == Action::kForce;
}

// With apply_either, every write of 'expect either' is taken, at the first
// sample of its window without play, or at the event of its "on" line.
void build(amber_case *c, const std::string &path, const std::vector<amber_placement> &placements = {},
           bool apply_either = false) {
  std::ifstream in(path);
  if (!in) fail(0, "cannot read %s", path.c_str());

  std::vector<Action> setup;
  std::vector<Action> timed;
  std::vector<Window> compares;
  bool have_length = false;
  bool have_start = false;
  int64_t last_at = 0;

  // parse
  std::string text;
  int line = 0;
  while (std::getline(in, text)) {
    ++line;
    size_t hash = text.find('#');
    if (hash != std::string::npos) text.resize(hash);
    std::vector<std::string> t = split(text);
    if (t.empty()) continue;

    if (t[0] == "length") {
      if (t.size() != 2 || have_length) fail(line, "length needs N, once");
      c->length = parse_range(t[1], line, "length", 1, kMaxLength);
      have_length = true;
    } else if (t[0] == "compare") {
      if (t.size() != 3) fail(line, "compare needs FIRST LAST");
      Window window{parse_range(t[1], line, "first", 0, kMaxLength), parse_range(t[2], line, "last", 0, kMaxLength), line};
      if (window.last < window.first) fail(line, "compare window ends before it begins");
      compares.push_back(window);
    } else if (t[0] == "at") {
      if (t.size() < 3) fail(line, "at needs S and a directive");
      int64_t at = parse_range(t[1], line, "sample", 0, kMaxLength);
      if (at < last_at) fail(line, "at %lld is earlier than the line before", (long long)at);
      last_at = at;
      Action action = parse_timed(t, line, at);
      if (action.kind == Action::kStart && at == 0) have_start = true;
      if (!have_start) fail(line, "the first timed line must be 'at 0 start'");
      timed.push_back(action);
    } else if (t[0] == "on") {
      // an "on" line waits for its event from the sample of the line before it
      if (!have_start) fail(line, "an 'on' line needs a timed line before it");
      if (t.size() < 3) fail(line, "on needs sequence_end or dsp_reset_end and a steps directive");
      int hook = t[1] == "sequence_end" ? AMBER_HOOK_SEQUENCE_END : t[1] == "dsp_reset_end" ? AMBER_HOOK_DSP_RESET_END : 0;
      if (!hook) fail(line, "unknown event '%s', expected sequence_end or dsp_reset_end", t[1].c_str());
      Action action = parse_directive(t, 2, line);
      if (action.kind != Action::kSteps) fail(line, "an 'on' line takes only a steps directive");
      if (action.expect_refused) fail(line, "an 'on' write comes while DSP_STATUS shows neither armed nor playing, so it cannot be refused");
      action.hook = hook;
      action.at = last_at;
      timed.push_back(action);
    } else {
      if (!timed.empty()) fail(line, "a setup directive after the first 'at' line needs 'at S'");
      Action action = parse_directive(t, 0, line);
      if (action.kind == Action::kUpdate) {
        if (!(action.update.fields & kFieldAsap)) fail(line, "a setup update must be asap");
        if ((action.update.fields & kFieldRate) && action.update.rate != 0)
          fail(line, "a setup update with a nonzero rate leaves the drift at the start unknown");
      }
      setup.push_back(action);
    }
  }
  if (!have_length) fail(0, "the case has no length");
  if (!have_start) fail(0, "the case has no 'at 0 start'");
  for (const Window &window : compares)
    if (window.last >= c->length) fail(window.line, "compare window ends past the length");
  for (Action &a : timed) {
    for (const amber_placement &placement : placements) {
      if (a.placed || a.at != placement.from || !ramp_cause(a)) continue;
      a.at = placement.to;
      a.late = placement.late != 0;
      a.placed = true;
    }
  }
  std::stable_sort(timed.begin(), timed.end(), [](const Action &x, const Action &y) { return x.at < y.at; });

  auto model = std::make_unique<Controller>();

  // capture buffer
  struct CaptureState {
    int line;
    int previous;
    bool cut;
    int64_t cut_first;
    int64_t cut_last;
  };
  struct ReadbackState {
    int line;
  };
  std::vector<CaptureState> capture_states;
  std::vector<ReadbackState> readback_states;
  int filling = -1;
  int held = -1;
  bool waiting_frame = false;
  int64_t frame_after = -1;

  auto capture_complete = [&](int index, int64_t s) {
    return s - kCaptureLead > c->captures[size_t(index)].last + kCaptureDepth - 1;
  };

  auto begin_capture = [&](const Action &a, int64_t s) {
    if (waiting_frame) fail(a.line, "the capture before still waits for a frame start");
    if (filling >= 0 && !capture_states[size_t(filling)].cut) {
      if (!capture_complete(filling, s)) fail(a.line, "the capture before may still run");
      held = filling;
    } else if (filling >= 0) {
      held = -1;
    }
    amber_capture capture{a.arg, -1, -1};
    if (a.arg == AMBER_CAPTURE_NOW) {
      if (s == INT64_MIN) fail(a.line, "capture now needs a time, 'at S capture now'");
      capture.first = std::max<int64_t>(0, s - kCaptureLead);
      capture.last = s + kWriteWindow;
    } else {
      waiting_frame = true;
      frame_after = s == INT64_MIN ? -1 : s + kWriteWindow;
    }
    c->captures.push_back(capture);
    capture_states.push_back({a.line, held, false, 0, 0});
    filling = int(c->captures.size()) - 1;
  };

  auto begin_readback = [&](const Action &a, int64_t s) {
    amber_readback r{};
    r.ions = a.arg;
    r.first = int(a.address);
    r.count = int(a.value);
    r.previous = -1;
    if (waiting_frame || filling < 0) {
      r.capture = waiting_frame ? held : -1;
      r.mode = AMBER_READBACK_SETTLED;
      if (r.capture < 0) fail(a.line, "the buffer holds no known capture yet");
    } else if (capture_states[size_t(filling)].cut) {
      r.capture = filling;
      r.previous = capture_states[size_t(filling)].previous;
      r.mode = AMBER_READBACK_CUT;
      r.cut_first = capture_states[size_t(filling)].cut_first;
      r.cut_last = capture_states[size_t(filling)].cut_last;
    } else if (capture_complete(filling, s)) {
      r.capture = filling;
      r.mode = AMBER_READBACK_SETTLED;
    } else {
      r.capture = filling;
      r.previous = capture_states[size_t(filling)].previous;
      r.mode = AMBER_READBACK_RUNNING;
    }
    if (r.mode != AMBER_READBACK_SETTLED && r.previous < 0)
      fail(a.line, "the buffer held no known capture before the one that is running or cut");
    c->readbacks.push_back(r);
    readback_states.push_back({a.line});
  };

  // A dsp reset stops a running capture somewhere in its write window, and
  // the samples around it are only known when no gate plays.
  auto cut_capture = [&](const Action &a, int64_t s) {
    if (waiting_frame) fail(a.line, "a dsp reset while a capture waits for a frame start");
    if (filling < 0 || capture_states[size_t(filling)].cut || capture_complete(filling, s)) return;
    if (s <= c->captures[size_t(filling)].last + kCaptureLead)
      fail(a.line, "the dsp reset may come before the capture starts");
    if (model->playing()) fail(a.line, "a dsp reset that stops a capture must come while no gate plays");
    CaptureState &state = capture_states[size_t(filling)];
    state.cut = true;
    state.cut_first = s - kCaptureLead;
    state.cut_last = s + kWriteWindow + kCaptureLead;
  };

  // Phase step writes. A write issued at S lands somewhere in S to S + 300,
  // so what DSP_STATUS may show over that window decides its outcome. The
  // moved runs of the testbench stand for one arrival and skip the checks.
  enum StepState { kStepFree, kStepLocked, kStepUnsure, kStepReset };
  struct StepWindow {
    const Action *action;
    int64_t last;
    bool reset_only;
  };
  struct Hook {
    const Action *action;
    size_t first_op;
    bool seen;
    int64_t event;
  };
  const bool checking = placements.empty();
  bool armed_shown = false;
  int64_t unsettled_until = -1;
  int64_t reset_until = -1;
  int64_t release_until = -1;
  int64_t dsp_reset_at = -1;
  bool dsp_reset_rerun = false;
  int64_t play_changed = INT64_MIN / 2;
  bool late_end = false;
  std::vector<StepWindow> step_windows;
  std::vector<Hook> hooks;
  std::vector<StepWindow> free_writes;

  // A ramp whose cause comes through the host or the reference monitor ends
  // the sequence in the hardware up to a write window after the model.
  auto free_ramp = [&](int64_t s) {
    if (!model->playing()) return;
    unsettled_until = std::max(unsettled_until, s + kWriteWindow + kStatusMargin + kRampLength);
    late_end = true;
  };

  auto step_state = [&](int64_t s) {
    if (model->in_reset() || s <= reset_until) return kStepReset;
    if (model->playing()) return kStepLocked;
    if (model->armed()) return armed_shown ? kStepLocked : kStepUnsure;
    return s <= unsettled_until ? kStepUnsure : kStepFree;
  };

  auto check_window = [&](const StepWindow &window, int64_t s) {
    const Action &a = *window.action;
    StepState state = step_state(s);
    if (state == kStepReset)
      fail(a.line, "the dsp block may be held in reset at sample %lld, where the write is answered not ready",
           (long long)s);
    if (a.expect_either || window.reset_only) return;
    if (a.expect_refused && state != kStepLocked)
      fail(a.line, "DSP_STATUS may show neither armed nor playing at sample %lld, inside the arrival window, so "
           "the write may be taken; use 'expect either'", (long long)s);
    if (!a.expect_refused && state != kStepFree)
      fail(a.line, "DSP_STATUS %s at sample %lld, inside the arrival window, so the write may be refused; use "
           "'expect refused' or 'expect either'", state == kStepLocked ? "shows armed or playing" :
           "may show armed or playing", (long long)s);
  };

  auto load_steps = [&](const Action &a) {
    model->load_phase_step(a.arg, 0, a.steps.a);
    model->load_phase_step(a.arg, 1, a.steps.b);
  };

  auto write_steps = [&](const Action &a) {
    if (!checking) {
      load_steps(a);
    } else if (!model->write_phase_step(a.arg, 0, a.steps.a) || !model->write_phase_step(a.arg, 1, a.steps.b)) {
      fail(a.line, "the model refuses the write, the controller being armed or playing");
    }
  };

  // setup, before the first start
  for (const Action &a : setup) {
    UpdateStatus status = kStatusNone;
    if (a.kind == Action::kUpdate) {
      status = model->submit_update(a.update);
      check_update(a, status);
    }
    if (a.kind == Action::kSteps && a.expect_either) {
      c->either_lines.push_back(a.line);
      if (apply_either) load_steps(a);
    } else if (a.kind == Action::kSteps && a.expect_refused) {
      if (checking) fail(a.line, "nothing is armed or playing for certain before the first start; use 'expect either'");
    } else if (a.kind == Action::kSteps) {
      if (checking && model->armed())
        fail(a.line, "the write follows an arm, and which of the two the controller sees first is free; use "
             "'expect either'");
      write_steps(a);
    }
    if (a.kind == Action::kCapture) begin_capture(a, INT64_MIN);
    emit_action(c, a, status);
    apply_host(*model, a);
    if (a.kind == Action::kUpdate)
      for (int s = 0; s < kSetupSettle; ++s) model->step();
  }

  // timed run
  struct Uncertain {
    int64_t first;
    int64_t last;
    int line;
  };
  std::vector<Uncertain> uncertain;
  std::vector<size_t> open;     // until the next frame start
  int64_t wait_began = -1;
  size_t next = 0;
  c->samples.resize(size_t(c->length));
  c->playing.resize(size_t(c->length));

  auto open_until_start = [&](const Action &a) {
    uncertain.push_back({a.at, c->length - 1, a.line});
    open.push_back(uncertain.size() - 1);
  };

  // An abort or sram reset lands anywhere in its write window. In play, the
  // samples up to the latest zero of its ramp are compared by the testbench
  // with the run that places it where the outputs show it, and after them
  // every landing gives the same samples.
  auto land = [&](const Action &a, int64_t s) {
    if (checking) c->landings.push_back({s, a.line});
    if (!model->playing()) return;
    if (checking && !c->fits.empty() && s <= c->fits.back().last)
      fail(a.line, "the ramp cause comes within the window and ramp of the one at sample %lld, up to %lld",
           (long long)c->fits.back().at, (long long)c->fits.back().last);
    amber_fit fit{s, std::min(s + kWriteWindow + kStatusMargin + kRampLength, c->length - 1),
                  a.kind == Action::kReset};
    c->fits.push_back(fit);
    uncertain.push_back({fit.at, fit.last, a.line});
  };

  // UNDERRUN reads, known when the flags hold over the arrival window
  struct PendingRead {
    int op;
    int64_t last;
    uint32_t flags;
    bool changed;
    const Action *action;
  };
  std::vector<PendingRead> pending_reads;

  auto settle_read = [&](const PendingRead &read, bool known) {
    const Action &a = *read.action;
    if (checking && a.from_model && !known)
      fail(a.line, "UNDERRUN may change between samples %lld and %lld, inside the read's arrival window",
           (long long)a.at, (long long)read.last);
    c->read_values.push_back({read.op, known ? 1 : 0, read.flags});
  };

  // A disarm lands anywhere in its write window, so no cache may be found
  // empty there. The testbench's moved runs stand for one arrival and skip this.
  int64_t flush_last = -1;
  int flush_line = 0;

  // A refused arm must meet the lock wherever in its window it lands.
  int64_t locked_last = -1;
  int locked_line = 0;
  int64_t unlocked_at = INT64_MIN / 2;

  for (int64_t s = 0; s < c->length; ++s) {
    size_t first_host = next;

    // pin events
    for (size_t j = next; j < timed.size() && timed[j].at == s; ++j) {
      const Action &a = timed[j];
      switch (a.kind) {
        case Action::kStart:
          if (s == 0 && !(model->armed() && !model->playing() && !model->frame_lost()))
            fail(a.line, "the first start is refused by the model (not armed)");
          model->start_trigger();
          break;
        case Action::kTrigger:
          if (model->waiting() && model->waiting_trigger() == a.arg && wait_began >= 0) {
            if (s - wait_began < kTriggerMargin && s >= wait_began)
              fail(a.line, "trigger %lld samples after the wait began; it needs at least %lld",
                   (long long)(s - wait_began), (long long)kTriggerMargin);
          }
          model->trigger(a.arg);
          break;
        case Action::kReset:
          if (a.arg == 0) cut_capture(a, s);
          if (a.rerun_at > 0 && model->playing())
            fail(a.line, "a dsp reset with a brief release must come while no gate plays");
          if (a.arg == 0) {
            model->dsp_reset(a.value);
            // The testbench holds later operations until the release, which
            // reaches dsp through the host up to a write window late.
            reset_until = std::max(reset_until, s + a.value - 1);
            release_until = std::max(release_until, s + a.value + kWriteWindow + kStatusMargin);
            dsp_reset_at = s;
            dsp_reset_rerun = a.rerun_at > 0;
            for (Hook &hook : hooks)
              if (hook.action->hook == AMBER_HOOK_DSP_RESET_END) {
                if (dsp_reset_rerun && hook.event < 0)
                  fail(hook.action->line, "an 'on dsp_reset_end' line cannot wait for a dsp reset with a brief release");
                hook.seen = true;
              }
          } else if (a.arg == 1) {
            free_ramp(s);
            land(a, s);
            model->sram_reset(a.late);
            unsettled_until = std::max(unsettled_until, s + kWriteWindow + kStatusMargin);
          } else if (a.arg != 5) {
            free_ramp(s);
            model->reference_loss();
          }
          if (a.arg != 1 && a.arg != 5) open_until_start(a);
          break;
        case Action::kReference:
          if (a.arg == 1 || a.arg == 2 || (a.arg == 3 && a.value != 10000)) {
            free_ramp(s);
            model->reference_loss();
            open_until_start(a);
          }
          break;
        case Action::kForce:
          if (a.arg == 1) {
            free_ramp(s);
            model->reference_loss();
            open_until_start(a);
          }
          break;
        default:
          break;
      }
      next = j + 1;
    }

    uint32_t underruns = model->underrun_flags();
    bool locked = model->arm_locked();
    bool was_playing = model->playing();
    SampleOut out = model->step();
    c->samples[size_t(s)] = out;
    c->playing[size_t(s)] = model->playing();
    if (was_playing != model->playing()) play_changed = s;
    if (out.frame_start) late_end = false;
    if (was_playing && !model->playing()) unsettled_until = std::max(unsettled_until, s + kStatusMargin);

    // "on" lines whose event this sample brings act from the next one
    for (Hook &hook : hooks) {
      const Action &a = *hook.action;
      if (hook.event >= 0) continue;
      if (a.hook == AMBER_HOOK_SEQUENCE_END) {
        if (checking && play_changed == s && s <= a.at + kStatusMargin)
          fail(a.line, "a sequence starts or ends at sample %lld, within %lld samples of the line's anchor at %lld",
               (long long)s, (long long)kStatusMargin, (long long)a.at);
        if (model->playing()) hook.seen = true;
        if (model->playing() || !hook.seen) continue;
        if (checking && model->armed())
          fail(a.line, "a repeat pass follows the sequence end at sample %lld, and whether DSP_STATUS shows it "
               "armed first is free", (long long)(s + 1));
      } else if (!hook.seen || model->in_reset()) {
        continue;
      }
      hook.event = s + 1;
      for (size_t op = hook.first_op; op < hook.first_op + 2; ++op) {
        c->ops[op].mask = uint32_t(hook.event);
        if (a.hook == AMBER_HOOK_DSP_RESET_END || late_end) c->ops[op].arg |= AMBER_HOOK_LATE;
      }
      if (!a.expect_either) write_steps(a);
      else if (apply_either) load_steps(a);
    }
    if (checking && s <= flush_last && model->underrun_flags() != underruns)
      fail(flush_line, "a cache underruns at sample %lld, inside the arrival window of the disarm", (long long)s);
    if (locked && !model->arm_locked()) unlocked_at = s;
    if (checking && s <= locked_last && !model->arm_locked())
      fail(locked_line, "the sequence ends at sample %lld, inside the arrival window of the refused arm", (long long)s);
    if (out.frame_start && s > 0) {
      for (size_t index : open) uncertain[index].last = s - 1;
      open.clear();
      for (Window &step : c->lost_steps) step.last = std::min(step.last, s - 1);
    }
    if (waiting_frame && out.frame_start) {
      if (s <= frame_after)
        fail(capture_states[size_t(filling)].line, "a frame starts at %lld, within %lld samples of the capture write",
             (long long)s, (long long)kWriteWindow);
      c->captures[size_t(filling)].first = s;
      c->captures[size_t(filling)].last = s;
      waiting_frame = false;
    }
    if (model->waiting() && wait_began < 0) wait_began = s + 1;
    if (!model->waiting()) wait_began = -1;

    // host writes
    for (size_t j = first_host; j < next; ++j) {
      const Action &a = timed[j];
      if (a.kind > Action::kAbort && a.kind != Action::kRead && a.kind != Action::kExpectZero &&
          a.kind != Action::kCapture && a.kind != Action::kReadback) {
        emit_action(c, a, kStatusNone);
        continue;
      }
      UpdateStatus status = kStatusNone;
      if (a.kind == Action::kUpdate) {
        if (a.update.fields & kFieldAsap) fail(a.line, "an asap update after the start depends on the arrival sample");
        uint64_t now = model->frame_time();
        UpdateStatus early = try_update(model->queue(), a.update, now);
        UpdateStatus late = try_update(model->queue(), a.update, now + kWriteWindow);
        if (early != late)
          fail(a.line, "the outcome depends on the arrival sample (%s at once, %s %lld samples later)",
               status_name(early), status_name(late), (long long)kWriteWindow);
        Update update = a.update;
        status = model->submit_update(update);
        check_update(a, status);
      } else if (a.kind == Action::kSteps && !a.hook) {
        StepWindow window{&a, s + kWriteWindow + kStatusMargin, false};
        if (checking && window.last >= c->length)
          fail(a.line, "the write's arrival window runs to sample %lld, past the length", (long long)window.last);
        if (checking) {
          check_window(window, s);
          step_windows.push_back(window);
        }
        if (a.expect_either) {
          c->either_lines.push_back(a.line);
          if (apply_either) free_writes.push_back(window);
        } else if (!a.expect_refused) {
          write_steps(a);
        }
      } else if (a.kind == Action::kSteps) {
        Hook hook{&a, c->ops.size(), false, -1};
        if (a.hook == AMBER_HOOK_SEQUENCE_END) {
          if (checking && s - play_changed < kStatusMargin)
            fail(a.line, "a sequence started or ended at sample %lld, within %lld samples of the line's anchor",
                 (long long)play_changed, (long long)kStatusMargin);
          hook.seen = model->playing();
        } else {
          hook.seen = dsp_reset_at == s;
          if (hook.seen && dsp_reset_rerun)
            fail(a.line, "an 'on dsp_reset_end' line cannot wait for a dsp reset with a brief release");
          if (checking && !hook.seen && s <= release_until)
            fail(a.line, "an 'on dsp_reset_end' line must come no later than the reset it waits for");
        }
        if (a.expect_either) c->either_lines.push_back(a.line);
        hooks.push_back(hook);
      } else if (a.kind == Action::kRead) {
        // DSP_STATUS read with armed: from here the arm shows
        if (a.address == kDspStatus && (a.mask & a.value & 1) && a.status == 0 && model->armed()) armed_shown = true;
      } else if (a.kind == Action::kCondition) {
        uncertain.push_back({s, s + kWriteWindow, a.line});
      } else if (a.kind == Action::kTone) {
        if (a.tone.sign != model->tone_registers(a.arg).sign) uncertain.push_back({s, s + kWriteWindow, a.line});
      } else if (a.kind == Action::kAbort) {
        free_ramp(s);
        land(a, s);
      } else if (a.kind == Action::kArm) {
        // A write before an arm lands before it, so only a reset can still meet it.
        if (!model->arm_locked())
          for (StepWindow &window : step_windows) window.reset_only = true;
        if (model->arm_locked()) {
          locked_last = s + kWriteWindow + kLockMargin;
          locked_line = a.line;
        } else if (checking && s - unlocked_at <= kLockMargin) {
          fail(a.line, "the sequence ended at sample %lld, so the sram side may still refuse the arm",
               (long long)unlocked_at);
        }
      } else if (a.kind == Action::kRearm) {
        if (model->frame_lost() && !model->in_reset())
          c->lost_steps.push_back({s + 1, std::min(s + kWriteWindow + kStatusMargin, c->length - 1), a.line});
      } else if (a.kind == Action::kDisarm) {
        if (model->armed()) unsettled_until = std::max(unsettled_until, s + kWriteWindow + kStatusMargin);
        flush_last = s + kWriteWindow + kFlushMargin;
        flush_line = a.line;
      } else if (a.kind == Action::kCapture) {
        begin_capture(a, s);
      } else if (a.kind == Action::kReadback) {
        begin_readback(a, s);
      }
      emit_action(c, a, status);
      apply_host(*model, a);
      if (a.kind == Action::kRead && a.address == kUnderrun) {
        if (checking && a.from_model && !c->fits.empty() && s <= c->fits.back().last)
          fail(a.line, "UNDERRUN depends on where the ramp cause at sample %lld lands until sample %lld",
               (long long)c->fits.back().at, (long long)c->fits.back().last);
        pending_reads.push_back({int(c->ops.size()) - 1, s + kWriteWindow, model->underrun_flags(), false, &a});
      }
    }

    // reads whose window has passed
    for (PendingRead &read : pending_reads) read.changed = read.changed || read.flags != model->underrun_flags();
    for (const PendingRead &read : pending_reads)
      if (read.last <= s) settle_read(read, !read.changed);
    pending_reads.erase(std::remove_if(pending_reads.begin(), pending_reads.end(),
                                       [s](const PendingRead &read) { return read.last <= s; }),
                        pending_reads.end());

    // phase step windows against the state after this sample's writes
    if (!model->armed()) armed_shown = false;
    for (const StepWindow &window : step_windows)
      if (s <= window.last) check_window(window, s);
    step_windows.erase(std::remove_if(step_windows.begin(), step_windows.end(),
                                      [s](const StepWindow &window) { return window.last <= s; }),
                       step_windows.end());
    free_writes.erase(std::remove_if(free_writes.begin(), free_writes.end(),
                                     [&](const StepWindow &window) {
                                       if (model->playing()) return window.last <= s;
                                       load_steps(*window.action);
                                       return true;
                                     }),
                      free_writes.end());
  }
  for (size_t j = next; j < timed.size(); ++j)
    if (!timed[j].placed) fail(timed[j].line, "sample %lld is past the length", (long long)timed[j].at);
  // nothing changes after the length while no gate plays
  for (const PendingRead &read : pending_reads) settle_read(read, !read.changed && !model->playing());

  // Every "on" line meets its event. Lines that meet the same one must follow
  // each other under one anchor, because the testbench writes them as a group.
  for (size_t k = 0; k < hooks.size(); ++k) {
    const Action &a = *hooks[k].action;
    if (hooks[k].event < 0) {
      if (checking) fail(a.line, "the event of the 'on' line does not come within the length");
      continue;
    }
    for (size_t j = 0; j < k; ++j) {
      if (!checking || hooks[j].event != hooks[k].event) continue;
      bool grouped = hooks[j].action->at == a.at && hooks[j].action->hook == a.hook;
      for (size_t op = hooks[j].first_op; op < hooks[k].first_op; ++op)
        grouped = grouped && c->ops[op].kind == AMBER_OP_HOOK;
      if (!grouped)
        fail(a.line, "line %d meets the same event; write both 'on' lines one after the other", hooks[j].action->line);
    }
  }

  // samples a read-back compares must be known
  if (waiting_frame) fail(capture_states[size_t(filling)].line, "no frame starts after the capture write");
  auto check_known = [&](int64_t first, int64_t last, int line) {
    if (first > last) return;
    if (last >= c->length) fail(line, "the read-back needs sample %lld, past the length", (long long)last);
    for (const Uncertain &u : uncertain)
      if (first <= u.last && u.first <= last)
        fail(line, "the read-back needs samples %lld to %lld, made uncertain by line %d", (long long)std::max(first, u.first),
             (long long)std::min(last, u.last), u.line);
  };
  for (size_t k = 0; k < c->readbacks.size(); ++k) {
    const amber_readback &r = c->readbacks[k];
    int line = readback_states[k].line;
    const amber_capture &capture = c->captures[size_t(r.capture)];
    int64_t last = capture.last + r.first + r.count - 1;
    if (r.mode == AMBER_READBACK_CUT) {
      last = std::min(last, r.cut_first - 1);
      for (int64_t s = r.cut_first; s <= r.cut_last && s < c->length; ++s)
        for (int ion = 0; ion < kIons; ++ion)
          if (c->samples[size_t(s)].ion[size_t(ion)].i != 0 || c->samples[size_t(s)].ion[size_t(ion)].q != 0)
            fail(line, "ion %d is not zero at sample %lld, where the dsp reset may stop the capture", ion, (long long)s);
    }
    check_known(capture.first + r.first, last, line);
    if (r.previous >= 0) {
      const amber_capture &previous = c->captures[size_t(r.previous)];
      check_known(previous.first + r.first, previous.last + r.first + r.count - 1, line);
    }
  }

  for (const Uncertain &u : uncertain) c->uncertain.push_back({u.first, u.last, u.line});

  // "expect active": the run of gate-active samples must be the model's own
  for (const Action &a : timed) {
    if (a.kind != Action::kExpectActive || !checking) continue;
    int64_t first = std::max<int64_t>(a.at - 1, 0);
    int64_t last = a.at + a.value;
    if (last >= c->length) fail(a.line, "the sample after the run, %lld, is past the length", (long long)last);
    for (const Uncertain &u : uncertain)
      if (first <= u.last && u.first <= last)
        fail(a.line, "samples %lld to %lld are made uncertain by line %d", (long long)std::max(first, u.first),
             (long long)std::min(last, u.last), u.line);
    for (int64_t s = first; s <= last; ++s) {
      bool active = s >= a.at && s < a.at + a.value;
      if (c->samples[size_t(s)].gate_active != active)
        fail(a.line, "the model has the gate %s at sample %lld", active ? "inactive" : "active", (long long)s);
    }
  }

  // compare windows
  if (compares.empty()) {
    int64_t first = 0;
    std::vector<Uncertain> sorted = uncertain;
    std::sort(sorted.begin(), sorted.end(), [](const Uncertain &x, const Uncertain &y) { return x.first < y.first; });
    for (const Uncertain &u : sorted) {
      if (u.first > first) c->windows.push_back({first, u.first - 1, 0});
      first = std::max(first, u.last + 1);
    }
    if (first < c->length) c->windows.push_back({first, c->length - 1, 0});
  } else {
    for (const Window &window : compares) {
      for (const Uncertain &u : uncertain)
        if (window.first <= u.last && u.first <= window.last)
          fail(window.line, "compare window %lld to %lld overlaps samples %lld to %lld made uncertain by line %d",
               (long long)window.first, (long long)window.last, (long long)u.first, (long long)u.last, u.line);
      c->windows.push_back(window);
    }
  }
}

// The model keeps the old values for a write of 'expect either', so the
// outputs that the testbench checks must be the same when it is taken.
void check_either(const amber_case *c, const std::string &path) {
  amber_case taken;
  build(&taken, path, {}, true);
  std::string lines;
  for (int line : c->either_lines) lines += (lines.empty() ? "" : ", ") + std::to_string(line);
  for (int64_t s = 0; s < c->length; ++s) {
    bool known = true;
    for (const Window &u : c->uncertain) known = known && (s < u.first || s > u.last);
    if (!known) continue;
    for (int ion = 0; ion < kIons; ++ion) {
      const SampleOut &kept = c->samples[size_t(s)];
      const SampleOut &changed = taken.samples[size_t(s)];
      if (kept.ion[size_t(ion)].i != changed.ion[size_t(ion)].i || kept.ion[size_t(ion)].q != changed.ion[size_t(ion)].q)
        fail(c->either_lines.front(), "ion %d at sample %lld depends on whether the 'expect either' writes of lines %s "
             "are taken", ion, (long long)s, lines.c_str());
    }
  }
}

// An abort or sram reset must meet the same play wherever it lands: a
// sequence that starts or ends in its window would end or start differently.
void check_landings(const amber_case *c, const std::string &path) {
  for (const Landing &landing : c->landings) {
    amber_case without;
    build(&without, path, {{landing.at, c->length + kWriteWindow, 0}});
    int64_t first = std::max<int64_t>(landing.at - 1, 0);
    int64_t last = std::min(landing.at + kWriteWindow + kStatusMargin, c->length - 1);
    for (int64_t s = first + 1; s <= last; ++s)
      if (without.playing[size_t(s)] != without.playing[size_t(first)])
        fail(landing.line, "without it a sequence %s sample %lld, inside its arrival window",
             without.playing[size_t(s)] ? "starts at" : "ends after", (long long)s);
  }
}

}  // namespace

extern "C" {

amber_case *amber_case_load(const char *path, char *err, int err_len) {
  return amber_case_load_placed(path, nullptr, 0, err, err_len);
}

amber_case *amber_case_load_moved(const char *path, int64_t from, int64_t to, char *err, int err_len) {
  amber_placement placement{from, to, 0};
  return amber_case_load_placed(path, &placement, 1, err, err_len);
}

amber_case *amber_case_load_placed(const char *path, const amber_placement *placements, int count, char *err,
                                   int err_len) {
  auto c = std::make_unique<amber_case>();
  try {
    std::vector<amber_placement> placed(placements, placements + std::max(count, 0));
    build(c.get(), path, placed);
    if (placed.empty()) check_landings(c.get(), path);
    if (placed.empty() && !c->either_lines.empty()) check_either(c.get(), path);
  } catch (const CaseError &error) {
    if (err && err_len > 0) std::snprintf(err, size_t(err_len), "%s:%s", path, (" " + error.message).c_str());
    return nullptr;
  } catch (const std::exception &error) {
    if (err && err_len > 0) std::snprintf(err, size_t(err_len), "%s: %s", path, error.what());
    return nullptr;
  }
  if (err && err_len > 0) err[0] = 0;
  return c.release();
}

void amber_case_free(amber_case *c) { delete c; }

uint32_t amber_lane_word(int32_t sample, int32_t status) {
  uint32_t word = ((uint32_t(status) & 7u) << 16) | (uint32_t(sample) & 0xffffu);
  return word | (uint32_t(__builtin_parity(word)) << 19);
}

int amber_case_op_count(const amber_case *c) { return int(c->ops.size()); }

int amber_case_op(const amber_case *c, int index, amber_op *op) {
  if (index < 0 || size_t(index) >= c->ops.size()) return -1;
  *op = c->ops[size_t(index)];
  return 0;
}

int64_t amber_case_length(const amber_case *c) { return c->length; }

int amber_case_window_count(const amber_case *c) { return int(c->windows.size()); }

int amber_case_window(const amber_case *c, int index, int64_t *first, int64_t *last) {
  if (index < 0 || size_t(index) >= c->windows.size()) return -1;
  *first = c->windows[size_t(index)].first;
  *last = c->windows[size_t(index)].last;
  return 0;
}

int amber_case_fit_count(const amber_case *c) { return int(c->fits.size()); }

int amber_case_fit(const amber_case *c, int index, amber_fit *fit) {
  if (index < 0 || size_t(index) >= c->fits.size()) return -1;
  *fit = c->fits[size_t(index)];
  return 0;
}

int amber_case_lost_step_count(const amber_case *c) { return int(c->lost_steps.size()); }

int amber_case_lost_step(const amber_case *c, int index, int64_t *first, int64_t *last) {
  if (index < 0 || size_t(index) >= c->lost_steps.size()) return -1;
  *first = c->lost_steps[size_t(index)].first;
  *last = c->lost_steps[size_t(index)].last;
  return 0;
}

int amber_case_read_value(const amber_case *c, int index, uint32_t *value) {
  for (const ReadValue &read : c->read_values) {
    if (read.op != index) continue;
    *value = read.value;
    return read.known;
  }
  return -1;
}

int amber_case_capture_count(const amber_case *c) { return int(c->captures.size()); }

int amber_case_capture(const amber_case *c, int index, amber_capture *capture) {
  if (index < 0 || size_t(index) >= c->captures.size()) return -1;
  *capture = c->captures[size_t(index)];
  return 0;
}

int amber_case_readback_count(const amber_case *c) { return int(c->readbacks.size()); }

int amber_case_readback(const amber_case *c, int index, amber_readback *readback) {
  if (index < 0 || size_t(index) >= c->readbacks.size()) return -1;
  *readback = c->readbacks[size_t(index)];
  return 0;
}

int amber_case_expected(const amber_case *c, int64_t s, int ion, int32_t *i, int32_t *q, int32_t *status) {
  if (s < 0 || s >= c->length || ion < 0 || ion >= kIons) return -1;
  const SampleOut &out = c->samples[size_t(s)];
  *i = out.ion[size_t(ion)].i;
  *q = out.ion[size_t(ion)].q;
  *status = out.status_bits();
  return 0;
}

}  // extern "C"
