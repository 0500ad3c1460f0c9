// 4K x 4 true dual port on two clocks with clock enables, output held while writing
module tdp_no_change (
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic [71:0] out
);

  logic [3:0] memory [4096];
  logic [3:0] read_a, read_b;

  always @(posedge clock_a) begin
    if (in_a[49]) begin
      if (in_a[48]) memory[in_a[11:0]] <= in_a[19:16];
      else read_a <= memory[in_a[11:0]];
    end
  end

  always @(posedge clock_b) begin
    if (in_b[49]) begin
      if (in_b[48]) memory[in_b[11:0]] <= in_b[19:16];
      else read_b <= memory[in_b[11:0]];
    end
  end

  assign out = {64'b0, read_b, read_a};

endmodule
