// DPI functions of tb_top over the model's case interface
#include <cstdio>
#include <vector>

#include "amber_case.h"

namespace {
amber_case *current = nullptr;
amber_case *moved = nullptr;
// ramp causes already found, kept in every moved run
std::vector<amber_placement> placed;

int open_moved(const char *path, const std::vector<amber_placement> &placements) {
  char err[1024];
  if (moved) amber_case_free(moved);
  moved = amber_case_load_placed(path, placements.data(), int(placements.size()), err, int(sizeof err));
  if (!moved) {
    std::fprintf(stderr, "case load failed: %s\n", err);
    return 0;
  }
  return 1;
}
}

extern "C" {

int tb_case_open(const char *path) {
  char err[1024];
  if (current) amber_case_free(current);
  current = amber_case_load(path, err, int(sizeof err));
  if (!current) {
    std::fprintf(stderr, "case load failed: %s\n", err);
    return 0;
  }
  return 1;
}

int tb_case_op_count() { return current ? amber_case_op_count(current) : 0; }

int tb_case_op(int index, long long *at, int *kind, int *arg, int *addr, int *data, int *mask, int *status) {
  amber_op op;
  if (!current || amber_case_op(current, index, &op) != 0) return -1;
  *at = op.at;
  *kind = op.kind;
  *arg = op.arg;
  *addr = int(op.addr);
  *data = int(op.data);
  *mask = int(op.mask);
  *status = op.status;
  return 0;
}

long long tb_case_length() { return current ? amber_case_length(current) : 0; }

int tb_case_window_count() { return current ? amber_case_window_count(current) : 0; }

int tb_case_window(int index, long long *first, long long *last) {
  int64_t a = 0, b = -1;
  if (!current || amber_case_window(current, index, &a, &b) != 0) return -1;
  *first = a;
  *last = b;
  return 0;
}

int tb_case_moved_open(const char *path, long long from, long long to, int late) {
  std::vector<amber_placement> placements = placed;
  placements.push_back({from, to, late});
  return open_moved(path, placements);
}

void tb_case_place(long long from, long long to, int late) { placed.push_back({from, to, late}); }

// the run with every ramp cause found so far
int tb_case_placed_open(const char *path) { return open_moved(path, placed); }

int tb_case_moved_read_value(int index, int *value) {
  uint32_t v = 0;
  int known = moved ? amber_case_read_value(moved, index, &v) : -1;
  *value = int(v);
  return known;
}

int tb_case_fit_count() { return current ? amber_case_fit_count(current) : 0; }

int tb_case_fit(int index, long long *at, long long *last, int *sram_reset) {
  amber_fit fit;
  if (!current || amber_case_fit(current, index, &fit) != 0) return -1;
  *at = fit.at;
  *last = fit.last;
  *sram_reset = fit.sram_reset;
  return 0;
}

int tb_case_lost_step_count() { return current ? amber_case_lost_step_count(current) : 0; }

int tb_case_lost_step(int index, long long *first, long long *last) {
  int64_t a = 0, b = -1;
  if (!current || amber_case_lost_step(current, index, &a, &b) != 0) return -1;
  *first = a;
  *last = b;
  return 0;
}

int tb_case_moved_expected(long long sample, int ion, int *i, int *q, int *status) {
  int32_t vi = 0, vq = 0, vs = 0;
  if (!moved || amber_case_expected(moved, sample, ion, &vi, &vq, &vs) != 0) return -1;
  *i = vi;
  *q = vq;
  *status = vs;
  return 0;
}

int tb_case_capture(int index, int *kind, long long *first, long long *last) {
  amber_capture capture;
  if (!current || amber_case_capture(current, index, &capture) != 0) return -1;
  *kind = capture.kind;
  *first = capture.first;
  *last = capture.last;
  return 0;
}

int tb_case_readback(int index, int *ions, int *first, int *count, int *capture, int *previous, int *mode,
                     long long *cut_first, long long *cut_last) {
  amber_readback r;
  if (!current || amber_case_readback(current, index, &r) != 0) return -1;
  *ions = r.ions;
  *first = r.first;
  *count = r.count;
  *capture = r.capture;
  *previous = r.previous;
  *mode = r.mode;
  *cut_first = r.cut_first;
  *cut_last = r.cut_last;
  return 0;
}

int tb_case_expected(long long sample, int ion, int *i, int *q, int *status) {
  int32_t vi = 0, vq = 0, vs = 0;
  if (!current || amber_case_expected(current, sample, ion, &vi, &vq, &vs) != 0) return -1;
  *i = vi;
  *q = vq;
  *status = vs;
  return 0;
}

}  // extern "C"
