/* C interface to the reference model for the testbench (DPI) and tools */
#ifndef AMBER_CASE_H
#define AMBER_CASE_H

#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

/* operation kinds of a case, in the order the testbench performs them */
enum amber_op_kind {
  AMBER_OP_WRITE = 1,       /* bus write addr, data; expect status */
  AMBER_OP_READ = 2,        /* bus read addr; check (value & mask) == data, expect status; arg
                               AMBER_READ_MODEL: the value is the model's, see amber_case_read_value */
  AMBER_OP_START = 3,       /* start trigger so that the frame starts at sample `at` */
  AMBER_OP_TRIGGER = 4,     /* trigger input `arg` so that a waiting gate starts at `at` */
  AMBER_OP_RESET = 5,       /* domain `arg` (DOMAIN_RESET bit) held in reset for `data` samples; for dsp,
                               a `mask` above 0 releases it after `mask` samples and holds it again in the
                               same request after `addr` bits 7:0 reads of ID and bits 15:8 reads of
                               LINK_STATUS of block 3 */
  AMBER_OP_REFERENCE = 6,   /* reference event `arg`: 0 restore, 1 stop, 2 chatter, 3 frequency data kHz */
  AMBER_OP_WAIT = 7,        /* wait until sample `at` before the next operation */
  AMBER_OP_CHECK_ZERO = 8,  /* from `at` on, for `data` samples, every ion must be zero with the lost flag */
  AMBER_OP_FORCE = 9,       /* test hook `arg` (1 epoch mismatch in dsp, 2 CLKDIVF start phase data) */
  AMBER_OP_CAPTURE = 10,    /* CAPTURE_CTRL write `data` that starts capture `arg` */
  AMBER_OP_READBACK = 11,   /* capture buffer read-back `arg`, see amber_case_readback */
  AMBER_OP_HOOK = 12,       /* write addr, data straight at the dsp register port on event `arg`, the first
                               after sample `at`; `mask` holds the model's sample of the event */
  AMBER_OP_CHECK_ACTIVE = 13, /* the gate-active flag set in exactly the `data` samples from `at` on, clear in
                                 the sample before and the sample after */
  AMBER_OP_CHECK_LED = 14     /* status light `arg` at level `data` when sample `at` is at the pins */
};

/* events of AMBER_OP_HOOK */
enum amber_hook_event {
  AMBER_HOOK_SEQUENCE_END = 1,    /* first dsp cycle with DSP_STATUS bits 0 and 1 clear after a sequence */
  AMBER_HOOK_DSP_RESET_END = 2,   /* first dsp cycle after a dsp reset */
  AMBER_HOOK_LATE = 16            /* or'ed into arg: the event may come up to a write window after the
                                     model's, because what brings it arrives through the host or the
                                     reference monitor */
};

/* expected status of a write whose acceptance is free: ok or error, logged */
enum { AMBER_STATUS_OK_OR_ERROR = -3 };

/* arg of AMBER_OP_READ */
enum { AMBER_READ_MODEL = 1 };

typedef struct {
  int64_t at;       /* sample index relative to the first frame start; INT64_MIN for setup */
  int kind;
  int arg;
  uint32_t addr;    /* 20-bit word address */
  uint32_t data;
  uint32_t mask;
  int status;       /* expected bus status, 0 ok, 1 not ready, 2 unknown, 3 error, -1 any,
                       AMBER_STATUS_OK_OR_ERROR */
} amber_op;

typedef struct amber_case amber_case;

/* parse a case file and run the model; NULL on error with a message in err */
amber_case *amber_case_load(const char *path, char *err, int err_len);
void amber_case_free(amber_case *c);

/* the same case with every ramp cause at sample `from` (reference event, disarm,
   abort, reset, hook) moved to sample `to`; past the length it never acts */
amber_case *amber_case_load_moved(const char *path, int64_t from, int64_t to, char *err, int err_len);

/* where the testbench found a ramp cause: every ramp cause at `from` acts at `to`,
   and an sram reset with `late` set lets the segments due at `to` load */
typedef struct {
  int64_t from;
  int64_t to;
  int late;
} amber_placement;

amber_case *amber_case_load_placed(const char *path, const amber_placement *placements, int count, char *err,
                                   int err_len);

/* Ramp causes that land anywhere in a write window while a gate plays (an abort,
   an sram reset). Samples at to last differ with the landing, are left out of the
   compare windows and are compared with the run that places the cause where the
   outputs show it. */
typedef struct {
  int64_t at;
  int64_t last;
  int sram_reset;   /* the caches may show empty from step 0 or from the sample after */
} amber_fit;

int amber_case_fit_count(const amber_case *c);
int amber_case_fit(const amber_case *c, int index, amber_fit *fit);

/* Re-arm windows: a REARM write that clears the frame-lost flag lands in first..last,
   where the status lost bit of every ion falls once, at that landing, and the
   rest of each sample is compared as usual. */
int amber_case_lost_step_count(const amber_case *c);
int amber_case_lost_step(const amber_case *c, int index, int64_t *first, int64_t *last);

/* the model's value for read operation `index` of a register the model keeps
   (UNDERRUN): 1 with *value when it holds over the read's window, 0 when the
   model cannot tell, -1 when the operation is no read */
int amber_case_read_value(const amber_case *c, int index, uint32_t *value);

int amber_case_op_count(const amber_case *c);
int amber_case_op(const amber_case *c, int index, amber_op *op);

/* samples of the expected output, sample 0 is the first frame start */
int64_t amber_case_length(const amber_case *c);

/* compared window count and bounds; samples outside every window are not compared */
int amber_case_window_count(const amber_case *c);
int amber_case_window(const amber_case *c, int index, int64_t *first, int64_t *last);

/* expected lane values of one ion at sample s: 16-bit I and Q and the status
   bits (bit 2 lost, bit 1 gate active, bit 0 frame start) */
int amber_case_expected(const amber_case *c, int64_t s, int ion, int32_t *i, int32_t *q, int32_t *status);

/* captures: the first captured sample lies in first..last (equal for a
   frame-start capture) */
enum amber_capture_kind { AMBER_CAPTURE_NOW = 1, AMBER_CAPTURE_FRAME = 2 };

typedef struct {
  int kind;
  int64_t first;
  int64_t last;
} amber_capture;

/* what a read-back finds in the buffer */
enum amber_readback_mode {
  AMBER_READBACK_SETTLED = 0,   /* every sample from `capture` */
  AMBER_READBACK_RUNNING = 1,   /* each sample from `capture` or `previous` */
  AMBER_READBACK_CUT = 2        /* `capture` below the cut, `previous` from it on; the cut sample
                                   (first one not captured) lies in cut_first..cut_last */
};

typedef struct {
  int ions;         /* bit i: ion i is read */
  int first;        /* buffer addresses first .. first + count - 1 of every ion read */
  int count;
  int capture;
  int previous;     /* -1 when the mode needs none */
  int mode;
  int64_t cut_first;
  int64_t cut_last;
} amber_readback;

int amber_case_capture_count(const amber_case *c);
int amber_case_capture(const amber_case *c, int index, amber_capture *capture);
int amber_case_readback_count(const amber_case *c);
int amber_case_readback(const amber_case *c, int index, amber_readback *readback);

/* 20-bit lane word of a sample and its status bits, parity in bit 19 */
uint32_t amber_lane_word(int32_t sample, int32_t status);

#ifdef __cplusplus
}
#endif

#endif
