// Capture of 2048 conditioned samples per ion. Writes come from dsp once per
// sample, and ctl reads the block RAMs through their second port, so no
// crossing is needed beyond the RAM itself. A read returns three ctl cycles
// after the request.
module capture_buffer
  import amber_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            step,
  input  logic                            start_now,
  input  logic                            start_at_frame,
  input  logic                            frame_start,
  input  logic [IONS-1:0][SAMPLE_BITS-1:0] sample_i,
  input  logic [IONS-1:0][SAMPLE_BITS-1:0] sample_q,
  output logic                            busy,
  output logic                            done,

  input  logic                            cap_clk,
  input  logic                            cap_rst,
  input  logic                            cap_req,
  input  logic [13:0]                     cap_addr,
  output logic                            cap_ack,
  output logic [31:0]                     cap_rdata
);

  localparam int INDEX_BITS = $clog2(CAPTURE_DEPTH);

  // write control
  logic running;
  logic waiting_frame;
  logic [INDEX_BITS-1:0] index;
  logic write;

  assign write = step && (running || (waiting_frame && frame_start));
  assign busy = running || waiting_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      waiting_frame <= 1'b0;
      done <= 1'b0;
      index <= '0;
    end else if (start_now) begin
      running <= 1'b1;
      waiting_frame <= 1'b0;
      done <= 1'b0;
      index <= '0;
    end else if (start_at_frame) begin
      running <= 1'b0;
      waiting_frame <= 1'b1;
      done <= 1'b0;
      index <= '0;
    end else if (write) begin
      running <= index != INDEX_BITS'(CAPTURE_DEPTH - 1);
      waiting_frame <= 1'b0;
      done <= index == INDEX_BITS'(CAPTURE_DEPTH - 1);
      index <= index + 1'b1;
    end
  end

  // read request pipeline
  logic [1:0][2:0] read_ion;
  logic [1:0] read_valid;

  always_ff @(posedge cap_clk) begin
    if (cap_rst) begin
      read_valid <= '0;
      cap_ack <= 1'b0;
    end else begin
      read_valid <= {read_valid[0], cap_req};
      cap_ack <= read_valid[1];
    end
    read_ion <= {read_ion[0], cap_addr[13:11]};
  end

  // Each ion is kept as four byte lanes of 2048 x 8, so every lane fills one
  // DP16KD in its 2048 x 9 shape and the read needs no depth multiplexer. The
  // RAM output is registered once more in the fabric because its clock to
  // output delay is over 4 ns.
  logic [IONS-1:0][31:0] read_word;

  for (genvar i = 0; i < IONS; i++) begin : g_ion
    logic [31:0] sample;

    assign sample = {sample_q[i], sample_i[i]};

    for (genvar b = 0; b < 4; b++) begin : g_lane
      logic [7:0] memory [CAPTURE_DEPTH];
      logic [7:0] lane_word;
      logic [7:0] lane_held;

      always_ff @(posedge clk) begin
        if (write) memory[index] <= sample[8*b +: 8];
      end

      always_ff @(posedge cap_clk) begin
        if (cap_req) lane_word <= memory[cap_addr[10:0]];
        if (read_valid[0]) lane_held <= lane_word;
      end

      assign read_word[i][8*b +: 8] = lane_held;
    end
  end

  always_ff @(posedge cap_clk) begin
    if (read_valid[1]) cap_rdata <= read_word[read_ion[1]];
  end

endmodule
