// Shared sizes and record types
package amber_pkg;

  localparam int TONES = 16;
  localparam int IONS = 8;
  localparam int LINKS = 4;
  localparam int GATES = 256;
  localparam int SEQUENCE_ENTRIES = 1024;
  localparam int CACHE_SEGMENTS = 16;
  localparam int CAPTURE_DEPTH = 2048;

  localparam int SEGMENT_BITS = 144;
  localparam int SEGMENT_ADDR_BITS = 18;
  localparam int SEGMENT_COUNT_BITS = 14;
  localparam int GATE_DURATION_BITS = 24;
  localparam int SEGMENT_DURATION_MIN = 32;
  localparam int SEGMENT_DURATION_MAX = 1424;

  localparam int PHASE_BITS = 48;
  localparam int DRIFT_BITS = 64;
  localparam int RATE_BITS = 32;
  localparam int AMPLITUDE_BITS = 18;
  localparam int SAMPLE_BITS = 16;

  localparam logic [17:0] ENVELOPE_UNITY = 18'h20000;
  localparam logic [17:0] GAIN_UNITY = 18'h10000;

  localparam int UPDATE_LEAD = 64;
  localparam int UPDATE_SPACING = 32;
  localparam int UPDATE_QUEUE_DEPTH = 8;

  // lane word status bits
  localparam int LANE_PARITY = 19;
  localparam int LANE_LOST = 18;
  localparam int LANE_GATE = 17;
  localparam int LANE_START = 16;

  // register blocks, bus address bits 19:16
  localparam logic [3:0] BLOCK_CTL = 4'd0;
  localparam logic [3:0] BLOCK_SRAM = 4'd1;
  localparam logic [3:0] BLOCK_DSP = 4'd2;
  localparam logic [3:0] BLOCK_LINK_L = 4'd3;
  localparam logic [3:0] BLOCK_LINK_R = 4'd4;
  localparam logic [3:0] BLOCK_CAPTURE = 4'd5;

  // bus status codes
  localparam logic [1:0] BUS_OK = 2'd0;
  localparam logic [1:0] BUS_NOT_READY = 2'd1;
  localparam logic [1:0] BUS_UNKNOWN = 2'd2;
  localparam logic [1:0] BUS_ERROR = 2'd3;

  typedef struct packed {
    logic [GATE_DURATION_BITS-1:0] duration;
    logic                          wait_trigger;
    logic [1:0]                    trigger_select;
    logic                          last;
    logic [TONES-1:0][SEGMENT_COUNT_BITS-1:0] count;
  } descriptor_t;

  typedef struct packed {
    logic lost;
    logic gate_active;
    logic frame_start;
  } sample_status_t;

endpackage
