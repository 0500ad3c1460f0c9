// Sixteen tone engines, the common frame unit, and per ion a mixer and an
// output conditioning unit, with the block 2 registers below offset 0x0400.
// The sample of the inputs registered in cycle 2 of sample n - 1 leaves on
// status_out registered in cycle 2 of sample n - 1 + LATENCY and on out_i and
// out_q registered a cycle later, in cycle 0 of sample n + LATENCY, so all
// three are read together in cycle 2 of that sample.
// LATENCY is 6: 4 samples in the tone engines (the phase runs one sample
// behind the spline, and the table and correction take two), 1 in the mixer
// and 1 in the conditioning.
module dsp_datapath
  import amber_pkg::*;
#(
  parameter SINE_FILE = "rtl/tables/sin_quarter.mem",
  parameter SLOPE_FILE = "rtl/tables/sin_slope.mem"
) (
  input  logic                                clk,
  input  logic                                rst_early,
  input  logic [1:0]                          cycle,

  input  logic                                frame_start,
  input  logic [TONES-1:0]                    seg_load,
  input  logic [TONES-1:0][SEGMENT_BITS-1:0]  seg_words,
  input  logic [TONES-1:0]                    amp_zero,
  input  logic [17:0]                         envelope,
  input  sample_status_t                      status_in,
  input  logic                                armed,
  input  logic                                playing,

  input  logic                                reg_req,
  input  logic                                reg_write,
  input  logic [15:0]                         reg_addr,
  input  logic [31:0]                         reg_wdata,
  output logic                                reg_ack,
  output logic [31:0]                         reg_rdata,
  output logic                                reg_error,

  output logic [IONS-1:0][SAMPLE_BITS-1:0]    out_i,
  output logic [IONS-1:0][SAMPLE_BITS-1:0]    out_q,
  output sample_status_t                      status_out,
  output logic [PHASE_BITS-1:0]               frame_time,
  output logic                                updates_discarded
);

  localparam int LATENCY = 6;

  // local reset copies
  // The control registers, every tone and every ion reset from their own
  // copy of rst_early, which equals the dsp reset in every cycle. The blocks
  // are marked keep so that synthesis does not merge the copies.
  logic             control_rst;
  logic [TONES-1:0] tone_rst;
  logic [IONS-1:0]  ion_rst;

  initial begin
    control_rst = 1'b1;
    tone_rst = '1;
    ion_rst = '1;
  end

  (* keep *) always_ff @(posedge clk) control_rst <= rst_early;

  for (genvar t = 0; t < TONES; t++) begin : g_tone_reset
    (* keep *) always_ff @(posedge clk) tone_rst[t] <= rst_early;
  end

  for (genvar i = 0; i < IONS; i++) begin : g_ion_reset
    (* keep *) always_ff @(posedge clk) ion_rst[i] <= rst_early;
  end

  // register decode
  logic tone_hit;
  logic frame_hit;
  logic ion_hit;
  logic frame_req;
  logic frame_ack;
  logic [31:0] frame_rdata;
  logic frame_error;
  logic [3:0] tone_index;
  logic [2:0] ion_index;

  assign tone_hit = reg_addr[15:7] == '0;
  assign frame_hit = reg_addr[15:8] == 8'h01 || (tone_hit && reg_addr[2:1] == 2'd0);
  assign ion_hit = reg_addr[15:6] == 10'h008;
  assign frame_req = reg_req && frame_hit;
  assign tone_index = reg_addr[6:3];
  assign ion_index = reg_addr[5:3];

  // tone and conditioning registers
  logic [TONES-1:0][31:0]        start_phase;
  logic [TONES-1:0][1:0]         drift_sign;
  logic [TONES-1:0][31:0]        phase_step_a;
  logic [TONES-1:0][31:0]        phase_step_b;
  logic [IONS-1:0][17:0]         gain_i;
  logic [IONS-1:0][17:0]         gain_q;
  logic [IONS-1:0][17:0]         skew;
  logic [IONS-1:0][15:0]         offset_i;
  logic [IONS-1:0][15:0]         offset_q;
  logic                          local_ack;
  logic [31:0]                   local_rdata;
  logic                          local_error;
  logic                          read_pending;
  logic [31:0]                   tone_read;
  logic [31:0]                   ion_read;
  logic                          read_ion;

  // The offset decode is registered for one cycle ahead of the write
  // enables, because the bridge's address bits fan out through several LUT
  // levels to every conditioning register. The bridge holds the address and
  // data until it has the acknowledge, so both are still valid a cycle later.
  logic       local_req;
  logic       select_phase;
  logic       select_sign;
  logic       select_step;
  logic       select_ion;
  logic [2:0] select_field;
  logic [3:0] select_tone;
  logic [2:0] select_ion_index;

  always_ff @(posedge clk) begin
    if (control_rst) begin
      local_req <= 1'b0;
    end else begin
      local_req <= reg_req && !frame_hit;
    end
    select_phase <= tone_hit && reg_addr[2:0] == 3'd2;
    select_sign <= tone_hit && reg_addr[2:0] == 3'd3;
    select_step <= tone_hit && reg_addr[2:1] == 2'd2;
    select_ion <= ion_hit && reg_addr[2:0] <= 3'd4;
    select_field <= reg_addr[2:0];
    select_tone <= tone_index;
    select_ion_index <= ion_index;
  end

  // The read multiplexers take their own copies of the selects. Shared with
  // the write enables, which reach every tone engine and ion, the select
  // registers and their decode were placed across the die from the read
  // gather, and its paths set the dsp clock of the full design.
  logic [2:0] read_field;
  logic [3:0] read_tone;
  logic [2:0] read_ion_index;

  (* keep *)
  always_ff @(posedge clk) begin
    read_field <= reg_addr[2:0];
    read_tone <= tone_index;
    read_ion_index <= ion_index;
  end

  // Phase step writes are refused while the controller is armed or playing,
  // as seen in the request cycle, where the address is decoded. An allowed
  // write lands two cycles later, which is the end of cycle 2 at the earliest
  // after the last sample played. The tone engines add that sample's step at
  // the same edge, so they still add the old value.
  logic step_allowed;
  logic step_commit;
  logic step_refused;
  logic step_write;

  assign step_write = local_req && reg_write && select_step;

  always_ff @(posedge clk) begin
    if (control_rst) begin
      step_allowed <= 1'b0;
      step_commit <= 1'b0;
      step_refused <= 1'b0;
    end else begin
      step_allowed <= !armed && !playing;
      step_commit <= step_write && step_allowed;
      step_refused <= step_write && !step_allowed;
    end
  end

  // Register writes act in the cycle after the decode. A read takes one
  // cycle more: the tone and ion fields are gathered into two registers
  // first, because the conditioning registers are placed with their ions
  // across the whole die, and the field select is made from those.
  logic tone_selected;

  assign tone_selected = select_phase || select_sign || select_step;

  always_ff @(posedge clk) begin
    if (control_rst) begin
      local_ack <= 1'b0;
      local_error <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      local_ack <= read_pending || step_commit || step_refused
                   || (local_req && (reg_write ? !select_step : !(tone_selected || select_ion)));
      local_error <= step_refused;
      read_pending <= local_req && !reg_write && (tone_selected || select_ion);
      if (local_req && !tone_selected && !select_ion)
        local_error <= 1'b1;
    end
  end

  // tone registers
  for (genvar t = 0; t < TONES; t++) begin : g_tone_regs
    always_ff @(posedge clk) begin
      if (tone_rst[t]) begin
        start_phase[t] <= '0;
        drift_sign[t] <= '0;
        phase_step_a[t] <= '0;
        phase_step_b[t] <= '0;
      end else begin
        if (step_commit && select_tone == 4'(t)) begin
          if (select_field[0]) phase_step_b[t] <= reg_wdata;
          else phase_step_a[t] <= reg_wdata;
        end
        if (local_req && reg_write && select_tone == 4'(t)) begin
          if (select_phase) start_phase[t] <= reg_wdata;
          else if (select_sign) drift_sign[t] <= reg_wdata[1:0];
        end
      end
    end
  end

  // ion registers
  for (genvar i = 0; i < IONS; i++) begin : g_ion_regs
    always_ff @(posedge clk) begin
      if (ion_rst[i]) begin
        gain_i[i] <= GAIN_UNITY;
        gain_q[i] <= GAIN_UNITY;
        skew[i] <= '0;
        offset_i[i] <= '0;
        offset_q[i] <= '0;
      end else if (local_req && reg_write && !select_phase && !select_sign && select_ion
                   && select_ion_index == 3'(i)) begin
        case (select_field)
          3'd0: gain_i[i] <= reg_wdata[17:0];
          3'd1: gain_q[i] <= reg_wdata[17:0];
          3'd2: skew[i] <= reg_wdata[17:0];
          3'd3: offset_i[i] <= reg_wdata[15:0];
          default: offset_q[i] <= reg_wdata[15:0];
        endcase
      end
    end
  end

  // phase step read-back
  // The tone engines need all 32 steps at once, so they are flip-flops. A
  // read multiplexer over those 1024 bits costs about 680 LUT4 positions
  // more than a copy in distributed RAM, so reads come from a copy that every
  // write updates too. The RAM has no reset, and a flag per register, cleared
  // by the dsp reset, makes it read zero until its first write.
  logic [31:0]      step_copy_a [TONES];
  logic [31:0]      step_copy_b [TONES];
  logic [TONES-1:0] step_written_a;
  logic [TONES-1:0] step_written_b;
  logic             step_written;

  always_ff @(posedge clk) begin
    if (step_commit) begin
      if (select_field[0]) step_copy_b[select_tone] <= reg_wdata;
      else step_copy_a[select_tone] <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (control_rst) begin
      step_written_a <= '0;
      step_written_b <= '0;
    end else if (step_commit) begin
      if (select_field[0]) step_written_b[select_tone] <= 1'b1;
      else step_written_a[select_tone] <= 1'b1;
    end
  end

  assign step_written = read_field[0] ? step_written_b[read_tone] : step_written_a[read_tone];

  // read gather, then select
  always_ff @(posedge clk) begin
    if (read_field[2]) begin
      if (!step_written) tone_read <= '0;
      else tone_read <= read_field[0] ? step_copy_b[read_tone] : step_copy_a[read_tone];
    end else if (read_field[0]) begin
      tone_read <= {30'b0, drift_sign[read_tone]};
    end else begin
      tone_read <= start_phase[read_tone];
    end
    read_ion <= select_ion;
    case (read_field)
      3'd0: ion_read <= {14'b0, gain_i[read_ion_index]};
      3'd1: ion_read <= {14'b0, gain_q[read_ion_index]};
      3'd2: ion_read <= {14'b0, skew[read_ion_index]};
      3'd3: ion_read <= {16'b0, offset_i[read_ion_index]};
      default: ion_read <= {16'b0, offset_q[read_ion_index]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (control_rst) local_rdata <= '0;
    else if (read_pending) local_rdata <= read_ion ? ion_read : tone_read;
    else local_rdata <= '0;
  end

  assign reg_ack = local_ack || frame_ack;
  assign reg_rdata = local_rdata | frame_rdata;
  assign reg_error = local_error || frame_error;

  // frame unit
  logic [TONES-1:0][PHASE_BITS-1:0] tone_ftw_shadow;
  logic [TONES-1:0]                 tone_ftw_commit;
  logic [TONES-1:0][PHASE_BITS-1:0] tone_drift_step;

  // frame unit request stage
  // The frame unit can land far from the bus bridge, and its write decode
  // of the FTW staging registers then made the longest dsp path, so its
  // requests take one register stage. The bridge holds one request at a time
  // until its acknowledge, so the extra cycle changes nothing else.
  logic        frame_req_q;
  logic        frame_write_q;
  logic [15:0] frame_addr_q;
  logic [31:0] frame_wdata_q;

  always_ff @(posedge clk) begin
    frame_req_q <= frame_req && !control_rst;
    frame_write_q <= reg_write;
    frame_addr_q <= reg_addr;
    frame_wdata_q <= reg_wdata;
  end

  frame_unit u_frame (
    .clk(clk),
    .rst_early(rst_early),
    .cycle(cycle),
    .frame_start(frame_start),
    .frame_time(frame_time),
    .updates_discarded(updates_discarded),
    .reg_req(frame_req_q),
    .reg_write(frame_write_q),
    .reg_addr(frame_addr_q),
    .reg_wdata(frame_wdata_q),
    .reg_ack(frame_ack),
    .reg_rdata(frame_rdata),
    .reg_error(frame_error),
    .tone_ftw_shadow(tone_ftw_shadow),
    .tone_ftw_commit(tone_ftw_commit),
    .tone_drift_step(tone_drift_step)
  );

  // tone engines
  logic signed [TONES-1:0][17:0] amplitude;
  logic signed [TONES-1:0][17:0] sine;
  logic signed [TONES-1:0][17:0] cosine;

  for (genvar t = 0; t < TONES; t++) begin : g_tone
    tone_engine #(
      .SINE_FILE(SINE_FILE),
      .SLOPE_FILE(SLOPE_FILE)
    ) u_tone (
      .clk(clk),
      .rst(tone_rst[t]),
      .cycle(cycle),
      .frame_start(frame_start),
      .seg_load(seg_load[t]),
      .seg_words(seg_words[t]),
      .amp_zero(amp_zero[t]),
      .envelope(envelope),
      .start_phase(start_phase[t]),
      .drift_sign(drift_sign[t]),
      .phase_step_a(phase_step_a[t]),
      .phase_step_b(phase_step_b[t]),
      .ftw_shadow(tone_ftw_shadow[t]),
      .ftw_commit(tone_ftw_commit[t]),
      .drift_step(tone_drift_step[t]),
      .amplitude(amplitude[t]),
      .sine(sine[t]),
      .cosine(cosine[t])
    );
  end

  // mixers and conditioning
  for (genvar i = 0; i < IONS; i++) begin : g_ion
    logic signed [17:0] mix_i;
    logic signed [17:0] mix_q;

    mixer u_mixer (
      .clk(clk),
      .cycle(cycle),
      .red_amplitude(amplitude[2 * i]),
      .red_sine(sine[2 * i]),
      .red_cosine(cosine[2 * i]),
      .blue_amplitude(amplitude[2 * i + 1]),
      .blue_sine(sine[2 * i + 1]),
      .blue_cosine(cosine[2 * i + 1]),
      .mix_i(mix_i),
      .mix_q(mix_q)
    );

    conditioning u_conditioning (
      .clk(clk),
      .cycle(cycle),
      .gain_i(gain_i[i]),
      .gain_q(gain_q[i]),
      .skew(skew[i]),
      .offset_i(offset_i[i]),
      .offset_q(offset_q[i]),
      .mix_i(mix_i),
      .mix_q(mix_q),
      .out_i(out_i[i]),
      .out_q(out_q[i])
    );
  end

  // status
  // The delay also shifts while dsp searches for its sample phase, when the
  // sequencer feeds it lost samples, so it resets to lost samples too. The
  // constant is written as bits, lost first, because Icarus takes no struct
  // pattern here.
  localparam sample_status_t LOST_SAMPLE = 3'b100;

  sample_status_t status_delay [LATENCY];

  always_ff @(posedge clk) begin
    if (control_rst) begin
      for (int k = 0; k < LATENCY; k++)
        status_delay[k] <= LOST_SAMPLE;
    end else if (cycle == 2'd2) begin
      status_delay[0] <= status_in;
      for (int k = 1; k < LATENCY; k++)
        status_delay[k] <= status_delay[k - 1];
    end
  end

  assign status_out = status_delay[LATENCY - 1];

endmodule
