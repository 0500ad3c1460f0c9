// Block 2 registers from 0x0400 up; lower offsets go to the datapath
module dsp_regs
  import amber_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             reg_error,

  output logic             datapath_req,
  input  logic             datapath_ack,
  input  logic [31:0]      datapath_rdata,
  input  logic             datapath_error,

  input  logic             armed,
  input  logic             playing,
  input  logic             waiting,
  input  logic             frame_lost,
  input  logic             ramp_active,
  input  logic [TONES-1:0] cut,
  input  logic [TONES-1:0] segment_error,
  input  logic [TONES-1:0] underrun,
  input  logic             frame_started,
  input  logic             trigger_refused,
  input  logic             capture_busy,
  input  logic             capture_done,

  output logic             abort,
  output logic             capture_now,
  output logic             capture_at_frame,
  output logic             error_summary
);

  localparam logic [15:0] ABORT = 16'h0400;
  localparam logic [15:0] DSP_STATUS = 16'h0401;
  localparam logic [15:0] TONE_ERRORS = 16'h0402;
  localparam logic [15:0] UNDERRUN = 16'h0403;
  localparam logic [15:0] CAPTURE_CTRL = 16'h0404;
  localparam logic [15:0] CAPTURE_STATUS = 16'h0405;
  localparam logic [15:0] FRAMES_STARTED = 16'h0406;
  localparam logic [15:0] TRIGGER_REFUSED = 16'h0407;

  logic local_access;
  logic write;
  logic [TONES-1:0] cut_flags;
  logic [TONES-1:0] error_flags;
  logic [TONES-1:0] underrun_flags;
  logic [31:0] frames_started;
  logic [31:0] triggers_refused;

  assign local_access = reg_req && reg_addr >= ABORT;
  assign datapath_req = reg_req && reg_addr < ABORT;
  assign write = local_access && reg_write;

  assign abort = write && reg_addr == ABORT;
  assign capture_now = write && reg_addr == CAPTURE_CTRL && reg_wdata[0];
  assign capture_at_frame = write && reg_addr == CAPTURE_CTRL && reg_wdata[1];

  // sticky errors, set wins over a clear in the same cycle
  logic clear_tone;
  logic clear_underrun;

  assign clear_tone = write && reg_addr == TONE_ERRORS;
  assign clear_underrun = write && reg_addr == UNDERRUN;

  always_ff @(posedge clk) begin
    if (rst) begin
      cut_flags <= '0;
      error_flags <= '0;
      underrun_flags <= '0;
    end else begin
      cut_flags <= (cut_flags & ~(clear_tone ? reg_wdata[15:0] : '0)) | cut;
      error_flags <= (error_flags & ~(clear_tone ? reg_wdata[31:16] : '0)) | segment_error;
      underrun_flags <= (underrun_flags & ~(clear_underrun ? reg_wdata[15:0] : '0)) | underrun;
    end
  end

  // registered, because ctl synchronizes it
  always_ff @(posedge clk) begin
    if (rst) error_summary <= 1'b0;
    else error_summary <= |{cut_flags, error_flags, underrun_flags};
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      frames_started <= '0;
      triggers_refused <= '0;
    end else begin
      if (frame_started) frames_started <= frames_started + 1'b1;
      if (trigger_refused) triggers_refused <= triggers_refused + 1'b1;
    end
  end

  // local answer one cycle after the request
  logic local_ack;
  logic [31:0] local_rdata;
  logic local_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      local_ack <= 1'b0;
      local_rdata <= '0;
      local_error <= 1'b0;
    end else begin
      local_ack <= local_access;
      local_rdata <= '0;
      local_error <= 1'b0;
      if (local_access) begin
        case (reg_addr)
          ABORT, CAPTURE_CTRL: ;
          DSP_STATUS: begin
            local_rdata <= {27'd0, ramp_active, frame_lost, waiting, playing, armed};
            local_error <= reg_write;
          end
          TONE_ERRORS: local_rdata <= {error_flags, cut_flags};
          UNDERRUN: local_rdata <= {16'd0, underrun_flags};
          CAPTURE_STATUS: begin
            local_rdata <= {30'd0, capture_done, capture_busy};
            local_error <= reg_write;
          end
          FRAMES_STARTED: begin
            local_rdata <= frames_started;
            local_error <= reg_write;
          end
          TRIGGER_REFUSED: begin
            local_rdata <= triggers_refused;
            local_error <= reg_write;
          end
          default: local_error <= 1'b1;
        endcase
      end
    end
  end

  assign reg_ack = local_ack || datapath_ack;
  assign reg_rdata = local_ack ? local_rdata : datapath_rdata;
  assign reg_error = local_ack ? local_error : datapath_error;

endmodule
