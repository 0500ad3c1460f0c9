// 2K x 9 true dual port on two clocks, both ports write through
module tdp_write_through (
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic [71:0] out
);

  logic [8:0] memory [2048];
  logic [8:0] read_a, read_b;

  always @(posedge clock_a) begin
    if (in_a[48]) begin
      memory[in_a[10:0]] <= in_a[24:16];
      read_a <= in_a[24:16];
    end else begin
      read_a <= memory[in_a[10:0]];
    end
  end

  always @(posedge clock_b) begin
    if (in_b[48]) begin
      memory[in_b[10:0]] <= in_b[24:16];
      read_b <= in_b[24:16];
    end else begin
      read_b <= memory[in_b[10:0]];
    end
  end

  assign out = {54'b0, read_b, read_a};

endmodule
