// Gain, skew and offset correction of one ion, latency 1 sample
module conditioning (
  input  logic               clk,
  input  logic [1:0]         cycle,

  input  logic signed [17:0] gain_i,
  input  logic signed [17:0] gain_q,
  input  logic signed [17:0] skew,
  input  logic signed [15:0] offset_i,
  input  logic signed [15:0] offset_q,

  input  logic signed [17:0] mix_i,
  input  logic signed [17:0] mix_q,

  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  // cycle flags
  // The unit keeps its own registered decode of the cycle, one cycle ahead,
  // so that no single net enables the registers of the whole datapath.
  logic [2:0] at_cycle;

  (* keep *)
  always_ff @(posedge clk)
    at_cycle <= {cycle == 2'd1, cycle == 2'd0, cycle == 2'd2};

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] scaled_i;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [35:0] scaled_q;
  logic signed [35:0] skewed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [36:0] sum_q;
  logic signed [20:0] round_i;
  logic signed [20:0] round_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [19:0] high_i;
  logic signed [19:0] high_q;

  assign sum_q = 37'(scaled_q) + 37'(skewed);

  // ((sum + 2^17) >>> 18) + o is (sum[36:17] + 2o + 1) >>> 1, one adder
  assign round_i = 21'(high_i) + {{4{offset_i[15]}}, offset_i, 1'b1};
  assign round_q = 21'(high_q) + {{4{offset_q[15]}}, offset_q, 1'b1};

  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767)
      return 16'sd32767;
    if (value < -20'sd32768)
      return -16'sd32768;
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (at_cycle[0]) begin
      scaled_i <= gain_i * mix_i;
      scaled_q <= gain_q * mix_q;
      skewed <= skew * mix_i;
    end
    if (at_cycle[1]) begin
      high_i <= 20'($signed(scaled_i[35:17]));
      high_q <= sum_q[36:17];
    end
    if (at_cycle[2]) begin
      out_i <= saturate(round_i[20:1]);
      out_q <= saturate(round_q[20:1]);
    end
  end

endmodule
