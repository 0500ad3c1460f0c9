// Shared sizes and record types
package amber_pkg;

  localparam int TONES = 16;
  localparam int IONS = 8;
  localparam int LINKS = 4;
  localparam int GATES = 256;
  localparam int DESCRIPTOR_BITS = 9;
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
  localparam logic [3:0] BLOCK_HOST = 4'd6;

  // host port
  localparam logic [15:0] HOST_UDP_PORT = 16'h4D53;
  localparam int HOST_REQUEST_WORDS = 512;
  localparam int HOST_MAX_ACCESSES = 181;
  localparam int HOST_MAX_SEGMENTS = 72;

  // receive MAC events, rgmii_rx
  localparam int RX_EVENT_FRAME_OK = 0;
  localparam int RX_EVENT_CRC_ERROR = 1;
  localparam int RX_EVENT_RUNT = 2;
  localparam int RX_EVENT_OVERSIZE = 3;
  localparam int RX_EVENT_FILTERED = 4;
  localparam int RX_EVENT_OVERFLOW = 5;
  localparam int RX_EVENT_ERROR = 6;
  localparam int RX_EVENTS = 8;

  // network and protocol events, eth
  localparam int ETH_EVENT_ARP_REPLIED = 0;
  localparam int ETH_EVENT_ARP_IGNORED = 1;
  localparam int ETH_EVENT_IP_HEADER_ERROR = 2;
  localparam int ETH_EVENT_IP_FRAGMENT = 3;
  localparam int ETH_EVENT_IP_WRONG_ADDRESS = 4;
  localparam int ETH_EVENT_OTHER_PROTOCOL = 5;
  localparam int ETH_EVENT_ICMP_REPLIED = 6;
  localparam int ETH_EVENT_ICMP_DROPPED = 7;
  localparam int ETH_EVENT_UDP_ERROR = 8;
  localparam int ETH_EVENT_REQUEST_BUSY = 9;
  localparam int ETH_EVENT_EXECUTED = 10;
  localparam int ETH_EVENT_REPLAYED = 11;
  localparam int ETH_EVENT_STALE = 12;
  localparam int ETH_EVENT_GAP = 13;
  localparam int ETH_EVENT_MALFORMED = 14;
  localparam int ETH_EVENT_IGNORED = 15;
  localparam int ETH_EVENT_SESSION = 16;
  localparam int ETH_EVENT_FRAME_SENT = 17;
  localparam int ETH_EVENT_LINK_CHANGE = 18;
  localparam int ETH_EVENT_DELAY_MISMATCH = 19;
  localparam int ETH_EVENTS = 24;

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
