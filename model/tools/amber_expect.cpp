// Writes the expected samples (and optionally the operations) of a case
#include "amber_case.h"

#include <cinttypes>
#include <cstdio>
#include <cstring>

static const char *kind_name(int kind) {
  switch (kind) {
    case AMBER_OP_WRITE: return "write";
    case AMBER_OP_READ: return "read";
    case AMBER_OP_START: return "start";
    case AMBER_OP_TRIGGER: return "trigger";
    case AMBER_OP_RESET: return "reset";
    case AMBER_OP_REFERENCE: return "reference";
    case AMBER_OP_WAIT: return "wait";
    case AMBER_OP_CHECK_ZERO: return "check_zero";
    case AMBER_OP_FORCE: return "force";
    case AMBER_OP_CAPTURE: return "capture";
    case AMBER_OP_READBACK: return "readback";
    case AMBER_OP_HOOK: return "hook";
    case AMBER_OP_CHECK_ACTIVE: return "check_active";
    case AMBER_OP_CHECK_LED: return "check_led";
    default: return "?";
  }
}

int main(int argc, char **argv) {
  const char *case_path = nullptr;
  const char *out_path = nullptr;
  bool ops = false;
  for (int k = 1; k < argc; ++k) {
    if (std::strcmp(argv[k], "-o") == 0 && k + 1 < argc) out_path = argv[++k];
    else if (std::strcmp(argv[k], "--ops") == 0) ops = true;
    else if (!case_path && argv[k][0] != '-') case_path = argv[k];
    else case_path = nullptr, k = argc;
  }
  if (!case_path) {
    std::fprintf(stderr, "usage: amber_expect CASE [-o FILE] [--ops]\n");
    return 2;
  }

  char err[1024];
  amber_case *c = amber_case_load(case_path, err, sizeof err);
  if (!c) {
    std::fprintf(stderr, "amber_expect: %s\n", err);
    return 1;
  }

  FILE *out = out_path ? std::fopen(out_path, "w") : stdout;
  if (!out) {
    std::fprintf(stderr, "amber_expect: cannot write %s\n", out_path);
    amber_case_free(c);
    return 1;
  }

  if (ops) {
    for (int k = 0; k < amber_case_op_count(c); ++k) {
      amber_op op;
      amber_case_op(c, k, &op);
      if (op.at == INT64_MIN) std::fprintf(out, "setup");
      else std::fprintf(out, "%" PRId64, op.at);
      std::fprintf(out, " %s arg %d addr 0x%05x data 0x%08x mask 0x%08x status %d\n", kind_name(op.kind), op.arg,
                   op.addr, op.data, op.mask, op.status);
    }
    for (int k = 0; k < amber_case_window_count(c); ++k) {
      int64_t first, last;
      amber_case_window(c, k, &first, &last);
      std::fprintf(out, "window %" PRId64 " %" PRId64 "\n", first, last);
    }
    for (int k = 0; k < amber_case_fit_count(c); ++k) {
      amber_fit fit;
      amber_case_fit(c, k, &fit);
      std::fprintf(out, "fit %" PRId64 " %" PRId64 "%s\n", fit.at, fit.last, fit.sram_reset ? " sram_reset" : "");
    }
    for (int k = 0; k < amber_case_lost_step_count(c); ++k) {
      int64_t first, last;
      amber_case_lost_step(c, k, &first, &last);
      std::fprintf(out, "lost_step %" PRId64 " %" PRId64 "\n", first, last);
    }
  } else {
    for (int64_t s = 0; s < amber_case_length(c); ++s) {
      std::fprintf(out, "%" PRId64, s);
      for (int ion = 0; ion < 8; ++ion) {
        int32_t i, q, status;
        amber_case_expected(c, s, ion, &i, &q, &status);
        std::fprintf(out, " %d %d %d", i, q, status);
      }
      std::fputc('\n', out);
    }
  }

  bool ok = !std::ferror(out);
  if (out_path) ok = std::fclose(out) == 0 && ok;
  amber_case_free(c);
  if (!ok) std::fprintf(stderr, "amber_expect: write error\n");
  return ok ? 0 : 1;
}
